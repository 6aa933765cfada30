# Cells added by placement and repair take the supply nets too.
global_connect
