s/^    & lock\[bucket_of(rob\[p\]\.slots\[oldest_queued(p)\]\.flow)\] = UNLOCKED$/    \& true/
