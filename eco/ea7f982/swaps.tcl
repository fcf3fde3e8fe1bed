# Threshold-voltage swaps of the routed top of commit ea7f982, as its setup
# (flow/sce/setup.tcl, setting eco_vt_swaps) listed them and its eco stage
# made them with vt_swap.tcl beside this file. They name cells of that
# routed top alone; no later layout uses them, and neither the build nor CI
# reads this file.
#
# Instance, present master, new master; made by the eco stage before fill.
# The masters of each pair share their abstract, so no wire changes. Measured
# on the routed top of commit fd3cd11 with sign-off's parasitics and
# constraints, one corner a session:
# - The scan link from u_egress.out_cut to the SI pin of
#   u_egress.u_fifo.read_gray[3] missed hold by 3.76 ps at fast. Its launch
#   clock's last buffer in RVT launches it (and the other eight flops on
#   that buffer) later, +5.4 ps; the capture side's clock gate in LVT
#   clocks it earlier, +2.7 ps. Together +4.31 ps at fast in both modes;
#   the worst hold of the top is then this link's. The top's worst setup
#   stays 30.0 ps at slow in func and 187.0 ps in shift, on other paths.
# - _20161_ (a NAND2x1 driving 19.9 fF) gave 329.6 ps of slew at slow on
#   _20162_/B, over the 320 ps limit; in LVT it gives 275.2 ps. The top's
#   next worst pin is then 310.3 ps.
set eco_vt_swaps {
    clkbuf_2_2__f_fabric_clk_regs BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
    _25707_ ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L
    _20161_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L
}
