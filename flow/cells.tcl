# Library cells that no step may use

# DFFHQx4 is the only flop with a Q output and has no scan twin, nor do the
# falling-edge flops and the latches. The scan flops come in by the scan
# swap alone. DFFASRHQNx1 stays free for the reset synchronizers, the only
# flops with an asynchronous reset, which stay off the chains. Of the ICGs
# only the one the clock_gate wrapper names is free. The fractional sizes
# crowd the pins of M1 and M2.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Sizing keeps the scan flops among themselves.
set scan_cells {SDFHx1_ASAP7_75t_* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
