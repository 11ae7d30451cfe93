s/ & !fill_storage\.busy & lock\[to_bank_fill\.message\.bucket\] = UNLOCKED$/ \& !fill_storage.busy/
