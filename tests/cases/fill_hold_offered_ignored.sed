# fill choice without the match of the store that enters the issue register
s/^\( *eligible\[s\]\[k\] = buffer_pending\[s\]\[k\] && buffer_ready\[s\]\[k\] && !slot_hold\[s\]\[k\]\)$/\1;/
/^ *&& !(issue_store && offered_match\[s\]\[k\]);$/d
