# ==============================================================
# patch.tcl   Patch of one register and two gates
# ==============================================================

# Neither gate is of a kind that the layout holds as a spare: OR3x1
# drives the endpoint and AOI21x1 the new register's input.
set eco_cells {
    {case_cell_1 OR3x1_ASAP7_75t_R {Y {case_net_1} A {n_a} B {n_b} C {case_net_3}}}
    {case_cell_2 AOI21x1_ASAP7_75t_R {Y {case_net_2} A1 {n_c} A2 {case_net_3} B {n_b}}}
}

set eco_registers {
    {{hold_q$_DFF_P_} DFFHQNx1_ASAP7_75t_R {QN {case_net_3} CLK {clock:fclk} D {case_net_2}}}
}

set eco_nets {
    case_net_1
    case_net_2
    case_net_3
}

set eco_endpoints {
    {{u_load} A {case_net_1}}
}
