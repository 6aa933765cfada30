# CLEAR_DRAIN compared as CLEAR_ROWS in invalidate_busy
s/^module l1d_clear (/module l1d_clear_changed (/
s/^  assign invalidate_busy = state == CLEAR_DRAIN || state == CLEAR_ROWS;/  assign invalidate_busy = state == CLEAR_ROWS || state == CLEAR_ROWS;/
