Top with the trunk at minimum width, a wire bound at global route and hold swaps on the routed database
=======================================================================================================

top-route-12 (record 37) left slew open at four buffer inputs and read the
trunk about three times too fast at global route. top-route-13 takes both
causes out and is built again from the tree stage on top-route-10's
placement (``make abstract-cocoa_trb THREADS=12``).

* The trunk's rule keeps double spacing on M6 and M7 and drops the triple
  width (``flow/cocoa_trb/clock_trunk.tcl``). The extraction rules give a
  wire of any width the minimum width's resistance, so the wide rule only
  made the global-route estimate fast.
* The slew repair at global route splits every wire over 150 um
  (``ECO_MAX_WIRE_LENGTH``). Once every net is routed, the stage counts the
  pins over their slew and capacitance limits on global-route parasitics
  and repairs once more if any is left (``flow/common/grt_eco.tcl``).
* The final stage mends hold by VT swaps that move no wire
  (``flow/common/eco_vt.tcl``, ``ECO_VT_HOLD_MARGIN`` 10 ps). A miss at a
  partition pin takes the SLVT flavour of the cells that clock only that
  partition pin, and any miss left takes the RVT flavour of the cells on
  its data path. The data swaps are undone if setup in the functional mode
  drops below the setup margin.

Cause of the slew misses
------------------------

Record 37 said that global route had put the four nets within the margin.
That was wrong. A session on top-route-12's global-route database
(``estimate_parasitics -global_routing``) read 431.8 ps at
``partition_input_14317594/A`` and 474.1 ps at ``partition_input_14417595/A``
at the end of the stage, so the misses were already there before detailed
routing. The slew repair had buffered these nets (``wire17900``,
BUFx16f) and judged the new 212 um net on a Steiner estimate at the
average wire resistance, and global route then ran 79 um of it on M2. A
second session on the same database, with the wire bound of 150 um and
the repair inside an incremental route, split 117 more wires with 124
buffers and left no pin over its limit. That is the change taken here.

Global route and detailed route
-------------------------------

::

  [INFO FLW-0972] Gave early leaves 14 delay buffers at global route, sinks from 473.3 ps, top registers up to 545.5 ps at SS, partition flops up to 553.3 ps.
  [INFO RSZ-0037] Found 275 long wires.
  [INFO RSZ-0038] Inserted 832 buffers in 521 nets.
  [INFO FLW-0976] Buffered 28 partition inputs over 250 ps.
  [INFO FLW-0978] 0 slew and capacitance violations on global-route parasitics after the repairs.
  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - global route and routing
     - top-route-12
     - top-route-13
   * - delay buffers of the balance at global route
     - 690
     - 14
   * - buffers of the first slew repair
     - 507 in 352 nets
     - 832 in 521 nets (275 long wires)
   * - partition inputs buffered, second repair
     - 259, then 201 buffers in 101 nets
     - 28, then 2 buffers in 2 nets
   * - setup in the functional mode before and after its repair
     - -68.8 ps, +2.2 ps
     - -44.1 ps, +33.8 ps
   * - hold buffers (functional, shift)
     - 260, 136
     - 52, 45
   * - global route stage
     - 25 min
     - 19 min
   * - detailed route, 12 threads
     - 2 h 20 min, 0 violations
     - 1 h 27 min, 0 violations

With the trunk read at its real speed, the balance at global route needed
14 delay buffers where it had put 690 on the early leaves, and hold repair
needed a quarter of the buffers.

Hold after routing
------------------

The extracted routed database met setup (+29.0 ps) and functional hold
(+7.9 ps), and the VT swap for setup found nothing to do. Shift hold
missed at the ``scan_in[2]`` entries of four partitions, worst
``u_port5/scan_in[2]`` at -38.1 ps. Global route had read that path at
+18.3 ps. Its data path took 164 ps there and 128 ps routed, and the
partition's ``scan_clk`` pin moved 25 ps earlier, while the input budget's
reference register moved 31.5 ps earlier. The estimate now reads both the
trunk and these long data wires slower than extraction, which the hold
margin of 15 ps did not cover.

A first run of the hold swaps, at partition pins only, met those four
entries (two HB4xp67 delay cells R to SL on ``u_port5``'s ``scan_clk``
branch, one on each of the other three, and two BUFx2 on ``u_port0``'s
``trc_clk`` branch for ``scan_in[0]``). Sign-off of that database then
missed shift hold at SS from ``haddr[6]`` into ``u_ahb.access_index[4]``
by 4.8 ps (4 endpoints), a path the ECO session had read at +3.1 ps. The
input budgets count from a reference register, and sign-off took
``u_buffer.u_bank6.held_data[12]`` at 464.2 ps where the session, with two
corners loaded, took ``u_drain.credit[1]`` at 472.1 ps. The data path swaps
were added for such misses, and the margin covers the difference. In the
final stage of top-route-13 they took five BUFx2 buffers on the AHB input
paths from L to R, and the session read hold at +7.9 ps in both modes.

::

  ECO VT hold: u_port5_scan_clock_delay_212740 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL for u_port5/scan_in[2] in shift, slack -38.12 ps
  ECO VT hold: u_port5/scan_in[2] in shift at 23.39 ps after the swaps on u_port5/scan_clk
  ECO VT hold: input45 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_ahb.access_index[4]$_SDFFE_PN0P_/D in shift, slack 3.12 ps
  ECO VT: worst hold after, by mode: func 7.8789475259156845 shift 7.8789475259156845
  [INFO FLW-0982] Swapped 0 cells to SLVT for setup and 12 for hold on the routed database.

The sign-off of the database with the first version of the swaps is in
``runs/excerpts/top-route-13-signoff-first-hold-eco.txt``. Its slew rows
pass at every corner in both modes, DRC passes, and it failed only on the
shift hold above and the source ports' rows.

Sign-off
--------

The final database was signed off with ``signoff run
signoff/cocoa_trb.toml --record -j 10`` and checked with ``make own-signoff
SLVT_STAGE=6_final``. Both ran in the main checkout.

::

  SIGNOFF OPEN cocoa_trb (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
  slack setup/func/SS pass 0.030246 ns (at least 0), drain_ready to u_drain.credit[2]$_SDFF_PN0_/D
  slack hold/shift/SS pass 0.002615 ns (at least 0), hwdata[14] to u_ahb.request_wdata[14]$_SDFFE_PP0P_/D
  electrical slew/func/SS pass 0 pins over; worst _19803_/A2 0.2818 ns (at most 0.32)
  ir drop/VDD pass 1.9909 % (at most 2), 13.9 mV at u_port1 (206.631, 178.287)
  trc_clk   ss    7875 sinks  insertion  536.4 ps  skew   91.5 ps  limit 595/100 met
  FAIL flat-timing: worst setup 27.5 ps, worst hold -0.8 ps over 4 mode-corners; failing: shift ss slack

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-route-13
   * - sign-off verdict
     - OPEN, 27 checks pass; slack and electrical open
     - OPEN, 28 checks pass; slack open on the two ``tool:`` rows only
   * - setup, functional, SS (register endpoints)
     - met after one swap
     - +30.2 ps, no swap
   * - shift hold, sign-off (SS, TT, FF)
     - met
     - +2.6, +8.3, +7.9 ps
   * - functional hold failing at FF
     - 1,032, every one a partition's ``src_`` pin
     - the same 1,032
   * - slew, sign-off, SS
     - 4 pins over, worst 0.458 ns
     - none over, worst 0.2818 ns
   * - flat timing, worst setup and hold (both modes, SS and FF)
     - +11.8 ps, +3.4 ps; slew at 5 pins
     - +27.5 ps, -0.8 ps (one endpoint, shift at SS); no slew, capacitance or fanout miss
   * - trc_clk insertion and skew, SS routed (own check)
     - 570.4 ps, 85.1 ps
     - 536.4 ps, 91.5 ps
   * - hold buffers, top (own hold report)
     - 7.4%
     - 7.1%
   * - SLVT share, top
     - 4.70%
     - 4.86%
   * - drop, power
     - 1.99%, 224.2 mW
     - 1.99%, 223.3 mW
   * - top cells (fill, taps, decaps and macros aside)
     - 32,846
     - 31,766

Every slew pin now meets at every corner in both modes, and setup and hold
meet at every sign-off endpoint apart from the source ports, whose rows
are the tool's (see ``signoff/pending``). Flat timing meets both modes at
FF and the functional mode at SS, with no electrical miss, and misses one
endpoint by 0.8 ps in shift at SS: ``scan_out[0]``, launched by
``u_control.cfg_addr[5]``. Its output budget counts from the register
nearest the mean arrival of every scan_clk register of the hierarchy.
Most of those are the partitions' source-side registers, so the reference
is ``u_port5/u_config.read_data[16]`` at 588.7 ps, while the launching
register's clock arrives at 446.8 ps. The top's registers now arrive
earlier than in top-route-12 (450.8 to 536.4 ps against 507.7 to 570.4 ps
at SS in the functional mode), which took this margin. The top's own
sessions count only the top's registers and do not see this miss. It is
listed in ``signoff/pending``. The trc_clk tree
keeps 58.6 ps of insertion and 8.5 ps of skew in hand. Its top registers
span 450.8 to 536.4 ps and the partitions' flops 462.1 to 536.2 ps.

The partition's sign-off under the release bars (``signoff run
signoff/trb_port.toml --release -j 3``) passes on port-eco-6 with signoff
1.6d (``runs/excerpts/port-eco-6-release.txt``). No clean-clone ``make
signoff`` was made on top-route-13. ``signoff run signoff/cocoa_trb.toml
--release -j 10`` on it fails on exactly the items of the two ``tool:``
rows, which the release bars do not excuse (29 checks pass; functional
hold at SS, TT and FF and ``src_ready`` output setup at SS fail;
``runs/excerpts/top-route-13-release.txt``).
The layout picture is ``runs/images/top-route-13.png``, and the excerpt of
this sign-off is ``runs/excerpts/top-route-13-signoff.txt``.

Found on the way
----------------

* ``flow/common/stage.py`` hashes the text of each session's make
  arguments, not the content of a script named there (``RUN_SCRIPT``). A
  change to ``eco_vt.tcl`` alone left the final stage "unchanged", and the
  stage was run again by removing its hash file. Hashing those scripts
  would change the final and abstract hashes of the partition too, whose
  final stage is a routed ECO, so the fix waits for the next partition
  build. It is listed in the README.
* Message ``FLW 978`` was used by both ``grt_eco.tcl`` and ``eco_vt.tcl``.
  The final stage's message is now ``FLW 982``.
