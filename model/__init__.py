"""Reference model of the write-ahead persistence buffer."""
