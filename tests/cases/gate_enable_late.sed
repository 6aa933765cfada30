s/|| cmd_possible\[p\] //
