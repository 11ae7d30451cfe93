s/^           & kept_in_use() < KEPT;$/           \& true;/
