=============
Design review
=============

The plan was read by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. Every finding below was fixed in
the plan, or accepted with the reason given. The last column names the test
or run that covers the finding and its state.

.. list-table::
   :header-rows: 1
   :widths: 12 6 30 30 22

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - R1 tiles never reset
     - serious
     - the root gate closes in reset, so the tiles' synchronous-reset flops see no edge and a tile returns a stale tag after a reset
     - gate enable held on in reset and one cycle after; minimum reset length derived from it
     - bench runs ``reset_core`` (passes); the four-state reset simulation is not yet a script of the project
   * - R2 one-domain reset corrupts the FIFOs
     - serious
     - a fabric reset alone jumps the Gray pointer and the core reads 13 stale entries; a core reset alone leaves ``tready`` high into a reset parser
     - the ingress FIFO reset whole by either reset, the egress FIFO whole by the fabric reset and emptied by its read side after a core reset alone; ``tready`` and ``tvalid`` low until both sides are out of reset
     - bench runs ``reset_core``, ``reset_fabric``, ``reset_both``
   * - R3 configuration inside a frame
     - serious
     - shots, configuration, background: the configuration waits for jobs that wait for the background behind it
     - a configuration packet closes an open frame first, with ``MISSING_BG``
     - bench run ``errors``
   * - R4 jobs in flight exceed tags
     - serious
     - 36 corner jobs in flight against 16 reorder entries, so tags repeat or the collector waits
     - entry allocated at dispatch, its index is the tag, dispatch waits for a free entry
     - RTL assertion on tags; bench run ``backpressure``
   * - R5 results depend on the broadcast
     - serious
     - slots outside the neighbourhood hold other shots depending on backpressure, so clipping differs from run to run
     - slots keep their count, jobs carry first and last, only in-range slots count
     - bench runs ``errors`` (case ``edges``) and ``backpressure`` (case ``review`` under two tready patterns), both pass
   * - R6 small frames miss the rate
     - serious
     - a drain at every frame change gives 31 cycles a corner for one-shot frames
     - counts run across frames, the array drains only for configuration; the rate is stated for frames of 16 jobs or more
     - bench runs ``workload`` and ``limits`` (small frames)
   * - R7 one output bank too small
     - serious
     - 385 output words in a 256-word bank: the frame never closes and ingress stalls
     - the two output SRAMs form one 512-word ring
     - bench run ``limits``
   * - R8 SRAM pins face a macro
     - minor
     - background SRAM A's pins face the back of SRAM B
     - SRAM A is MY, B is R0, facing across a channel; a pin channel east of the shot stack
     - floorplan as placed (MY and R0 facing across a channel); global route of the top without overflow; ``make check-floorplan-top`` holds each macro's orientation to the plan, in CI on the top's floorplan
   * - R9 insertion margin
     - minor
     - 280 + 280 ps is 588 ps with the derate, against 595 ps
     - 270 ps at the top, 260 ps in the tile
     - ``make flat-timing`` on the layouts of commit ea7f982: insertion 509.7 to 529.1 ps to the tiles' flops, against 595 ps, and 85.6 ps of skew across the tiles (runs/top_clock.rst, runs/tile_clock.rst, runs/top_boundary.rst)
   * - R10 typical-only SRAM view
     - minor
     - the SS read is nearer 316 ps than 240 ps
     - read data registered beside the macro, paths designed for a 330 ps read
     - ``make flat-timing`` on the layouts of commit ea7f982: +559.5 ps of setup slack with a 330 ps read, +649.7 ps with the view's (estimates)
   * - R11 idle power and SLVT
     - minor
     - SLVT leakage alone can approach the idle limit
     - SLVT kept off flops and clocks, swapped back by slack; leakage reported by threshold
     - power runs of the busy, idle and two-tile windows on the layouts of commit ea7f982: standard-cell power idle 13.51% and two tiles 37.83% of full load (``make check-power``); SLVT 0% (``make check-slvt``)
   * - R12 half of each shot bank unused
     - minor
     - at most 128 shots fit a 256-job frame
     - accepted, the job limit binds first and the interface states the limits
     - bench run ``limits``
   * - R13 edge differences wrap
     - serious
     - a corner at x = 65,500 and a neighbour at x = 0 to 200 wrap to 18 nm and 118 nm in 16 bits and add false intensity
     - 18-bit differences clamped to the table range
     - bench run ``errors`` (case ``review``) and the model's self-test, both pass
   * - R14 fabric reset alone leaves the core
     - serious
     - the parser appends a new frame's shots to a half-received frame, and egress resumes an older frame
     - either reset clears the whole core and the tiles; configuration reloaded
     - bench run ``reset_fabric``
   * - R15 core reset alone cuts packets
     - serious
     - the rest of a cut packet is parsed as a new packet, and a reset withdraws an offered egress beat
     - packet state kept in ``fabric_clk``; the rest of a cut packet dropped; an offered beat held, then a ``CUT`` trailer; the port sees a core reset only through a ``fabric_clk`` synchronizer; the egress FIFO out of the core reset alone, so that the output stage never reads read-side state that the reset's assertion has partly cleared
     - bench run ``reset_core`` (with its early-capture resets and full egress FIFOs); ``make check-reset-data``, whose second rule fails the RTL before the egress FIFO left the core reset
   * - R16 missing background
     - serious
     - three shot packets without background fill both banks and stall ingress; pairing by order shifts every later background
     - a new shot packet also closes a frame that lacks its background; a stray background is dropped and flagged
     - bench run ``errors``
   * - R17 four decisions too few
     - serious
     - four decisions allow only three candidates, so a corner that needs the fourth stays uncorrected
     - the base decision plus four candidate re-evaluations, five decisions in all
     - bench run ``errors`` (case ``review``), passes
   * - R18 running count wraps
     - serious
     - with a 16-bit count, first = 65,530 and last = 20, plain range tests select no slot and the base total is 0
     - one 8-bit count width, every comparison a signed modular difference
     - bench run ``errors`` (case ``edges``, counts 250 to 20), passes
