s/^    return kept\[class\]\.state = KEPT_REQUEST;$/    return kept[class].state = KEPT_REQUEST \& !has_queued(0);/
