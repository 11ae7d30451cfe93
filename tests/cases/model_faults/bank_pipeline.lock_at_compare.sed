/^      lock\[kept\[k\]\.bucket\] := true;$/d
s/^            entry\.state := KEPT_REQUEST;$/            entry.state := KEPT_REQUEST; lock[entry.bucket] := true;/
