# last stage of stage_kind loaded from stage 1
s/^module l1d_return_slot$/module l1d_return_slot_changed/
/stage_config_read\[s\] <= stage_config_read\[s-1\];/{
n
n
a\
    stage_kind[DEPTH-1] <= stage_kind[DEPTH-3];
}
