=============================================
Threshold-voltage swaps of commit ea7f982
=============================================

The routed top of commit ea7f982 (RTL of commit dbe98e7, routed at commit
fd3cd11's inputs) missed hold by 3.76 ps at fast on one scan link and slew
by 9.6 ps at one pin. Its eco stage mended both with three swaps between
the R and L flavours of ASAP7 cells, which share their abstract but for the
implant shapes, so no wire changed (runs/core_reset.rst, "Threshold-voltage
swaps").

===============  =========================================================
file             content
===============  =========================================================
``swaps.tcl``    the three swaps and what each gained, as that commit's
                 setup listed them
``vt_swap.tcl``  the procedure that makes them; it stops unless each
                 instance has the listed master and the new master has the
                 same size, site, pins and non-implant obstructions
===============  =========================================================

They run at commit ea7f982, where ``flow/sce/eco.tcl`` sourced the procedure
from ``flow/lib/vt_swap.tcl`` and applied the list of ``flow/sce/setup.tcl``
(``make gds-top`` there). The swaps name cells of that routed top alone. The
RTL of commit 8af464e gave a new route of the top, whose ECO repairs hold
with buffers, so neither the build nor CI reads these files now. ``make
selftest-vt-swap`` still runs the procedure's cases
(``tests/cases/vt_swap/swaps.tcl``) on its own.
