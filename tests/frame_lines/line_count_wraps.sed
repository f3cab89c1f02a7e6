# Line count top bit never set, so the count wraps at line 8192
s/{line_count\[LINE_BITS\] | (&line_count\[LINE_BITS-1:0\]), /{1'b0, /
