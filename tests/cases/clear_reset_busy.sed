# CLEAR_DRAIN compared as CLEAR_RESET in invalidate_busy, which CONTROL shows during the reset clear
s/^module l1d_clear (/module l1d_clear_changed (/
s/^  assign invalidate_busy = state == CLEAR_DRAIN || state == CLEAR_ROWS;/  assign invalidate_busy = state == CLEAR_RESET || state == CLEAR_ROWS;/
