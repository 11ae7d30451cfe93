s/^    return fill\.state = FILL_SLOT & !lock\[bucket_of(fill\.flow)\];$/    return fill.state = FILL_SLOT;/
