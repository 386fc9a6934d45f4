u_walk.sweep_done$_DFF_P_
