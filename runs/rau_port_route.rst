rau_port: clock tree and routing
================================

The partition was taken from its placement through the clock tree, global
route and detailed route with the new stages of the flow (``make cts-port``,
``grt-port``, ``route-port``, ``final-port``, ``gds-port``). Timing below is
the flow's own, at SS and FF together, in ``high``.

Clock tree and hold
-------------------

The first tree run stopped in the hold repair after the tree::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 2487 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Nearly every failing endpoint was a scan flop's ``SI``. Placement stitches the
chains in serpentine order, so each link is a short wire from ``QN`` to the
next flop, which often sits on another leaf of the tree or behind another
clock gate. With the spread of the tree (about 50 ps at SS, see below) those
links missed hold by up to 56 ps with the 15 ps margin. The platform's
don't-use list bars the HB delay cells along with every other ``xp`` cell, so
the repair had only ``BUFx2`` of about 10 ps. The repair after the tree now
frees ``HB1xp67`` to ``HB4xp67`` and allows 40% of new buffers::

  [INFO RSZ-0046] Found 2166 endpoints with hold violations.
      final |       0 |    2060 |            0 |    +8.7% |  15.003 |   0.000 | bw_data[219]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 2060 hold buffers.

The three FIFO macros' clock pins are taken off their nets before the tree and
hung on the leaf of their nearest register afterwards. That cut the hold TNS
before repair from -19.5 ns to -10.9 ns, but it did not remove the tree
builder's delay buffers, which come from its latency balancer working against
the 66 clock gates. The balancer puts the clock gates on a tree of their own,
and the gated branches come out about 100 ps deeper than the free registers,
so it delays the free registers to match:

=========================  =======  ==========  ==========
sinks at SS (mean of       count    mean (ps)   range (ps)
early and late)
=========================  =======  ==========  ==========
cclk, free registers       694      254.0       247.9 to 286.0
cclk, gated registers      1,416    260.1       233.2 to 281.4
cclk, FIFO read clocks     3        278.4       270.2 to 291.0
lclk, free registers       663      232.7       227.1 to 249.3
lclk, gated registers      128      237.5       233.8 to 240.7
=========================  =======  ==========  ==========

The plan gives the core tree 100 ps inside the partition with a spread of
20 ps, so the core tree misses its budget by about 150 ps and its spread by
about 30 ps. We tried the tree builder's own controls on the placed database.
``-balance_levels`` is obsolete in this OpenROAD and changed nothing,
``-delay_buffer_derate`` is never read by the command's Tcl wrapper, and
``-no_insertion_delay`` removes the balancing but leaves 100 ps on the free
registers against up to 288 ps on the gated ones (skew 188 ps). The lane tree
stays within its own 350 ps and 80 ps inside the partition.

Global route
------------

Global route met the brief's bar for going on to detailed routing: no
overflow and no setup miss, with 130 more hold buffers::

  Total           417899        146273           35.00%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 107995 um
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 130 hold buffers.

The worst setup slack there was +44.8 ps, and the design stood at 73% of the
core (2,645 um2), from 62% after placement.

Scan outputs
------------

The first detailed route was stopped at 80% of its first pass, because the
placed database had two faults at the scan outputs. ``scan_out[1]`` was driven
straight by the last functional flop of the lane chain, so the top's long wire
to the west edge loaded a functional path, and the RTL's tie cells stayed on
dangling nets named ``scan_out[k]``. The stitch now drives every scan output
through a ``BUFx4`` port buffer and removes the tie cell and its net, and the
run restarted from placement.

Detailed route
--------------

The second detailed route had not finished when the session ended. The first
three passes took about 30 minutes each on six threads, and the later ones a
few minutes::

  [INFO DRT-0199]   Number of violations = 5690.
  [INFO DRT-0199]   Number of violations = 1029.
  [INFO DRT-0199]   Number of violations = 782.
  [INFO DRT-0199]   Number of violations = 52.
  [INFO DRT-0199]   Number of violations = 37.
  [INFO DRT-0199]   Number of violations = 37.

It was then in its stubborn-tile passes. The slow first passes point at the
density after hold repair (73% of the core, M2 at 57% in global route) more
than at the wires, but we did not look at where the markers lay.

No final database, extraction, GDS or final report exists yet, so the views
for the top were written from the global-routed database (tree built, hold
repaired, global-route parasitics), one corner a session:

==================  ============  ============
view of 5_1_grt     slow          fast
==================  ============  ============
cclk pin            9.95 fF       10.87 fF
cclk clock tree     204 to 222 ps 126 to 128 ps
lclk pin            19.29 fF      20.21 fF
lclk clock tree     184 to 207 ps 121 to 125 ps
==================  ============  ============

The abstract from that database differs from the placed one only by the SLVT
implant layers, which the top does not route on, so the placed abstract was
kept and the top's placement stands.

Timing by stage
---------------

==============  ======  ==========  ==========  ==========  ==========
stage           mode    setup SS    hold SS     hold FF     area (um2)
                        (ps)        (ps)        (ps)
==============  ======  ==========  ==========  ==========  ==========
placement       high    +193.0      +11.3       -12.4       1,919
clock tree      high    +49.0       +25.2       +14.7       2,304
global route    high    +44.9       +28.5       +14.4       2,314
global route    low     +190.1      +28.5       +14.4       2,314
global route    shift   +3011.0     -63.3       -52.3       2,314
==============  ======  ==========  ==========  ==========  ==========

Placement's figures have ideal clocks. The repair after the tree works in
``high`` only, so the shift paths that start at a port are never repaired for
hold. The misses are ``scan_in`` and ``scan_en`` straight into the first flops
(input delay 0 at the mean arrival of 134 ps at FF, capture clock 176 ps).
The tree stage now ends with a hold pass in ``shift``, in a session of its
own (``flow/lib/shift_hold.tcl``), because the SDC's port delays cannot be set
again against another clock in one session. On a copy of this tree it found
106 endpoints and mended them with 36 buffers::

  SHIFT HOLD slow 25.2 ps
  SHIFT HOLD fast 15.0 ps

The detailed route that is running predates that pass, so the partition must
run again from its tree to carry it.

Sign-off on the global-routed database
--------------------------------------

With no final database, ``signoff run signoff/rau_port.toml -D stage=5_1_grt``
ran whole on the global-routed one (27 minutes on two threads), to clear what
does not need a routed layout. It passed lock, design, bench, coverage,
mutants, size, equiv, rtl, structure, crossings, placement and macros.
Structure first failed on boundary bits that the partition never drives or
reads, which are now listed with their reasons::

  fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ev_valid[1], ev_valid[2]
  fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": ln_sb[6], ln_sb[7], ln_sb[8], ln_sb[9], test_mode

Gate simulation fails in every run, from the random and all-ones starts, on
the synthesized netlist inside the top's RTL::

  fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR 6.300 ns: reg_ack high during register reset

``reg_ack`` belongs to the top's register front end, so this is a matter for
the RTL and the bench, not the partition's layout. Routing, parasitics and
every timing check after them stop for want of routed nets, power and drop
likewise, and DRC and LVS for want of a GDS. The grid check fails as described
below, and ``record`` because no run has written ``runs/signoff.csv`` yet.

Not checked
-----------

- Detailed routing, extraction, GDS, DRC and LVS; the sign-off run on the
  final database.
- The sign-off grid check on the global-routed database found the bottom VSS
  rail unconnected. The core's edge lies on the die's, so the M1 and M2 rails
  at y = 0 are half outside, and no via reaches them::

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (109.998um, 0.009um), layer: M1.
    [WARNING PSM-0039] Unconnected instance output382/VSS at location (2.025um, 0.000um).

  All 271 pins of row 0 are cut off. The fix belongs to the floorplan (a core
  that starts one row inside the die, or a connection of the outer rails),
  which restarts the partition from its floorplan.
- The tree misses the plan's budget inside the partition (above), and the
  total core insertion and skew across the levels are for the project's clock
  script.
- Every figure rests on the FIFO macros' typical-only view and is an estimate.

Gate-level runs
---------------

The whole sign-off run on the global-routed database (``-D stage=5_1_grt``)
failed gatesim in every run from two random starts and from all ones::

  ERROR 6.300 ns: reg_ack high during register reset

The bench declared its resets low at time 0, so no asynchronous clear saw an
edge, and the register port's reset synchronizer kept its start value until
its first clock edge. The bench now declares the resets high and drops them at
power-up (commit 5d9a509). ``signoff run signoff/rau_port.toml -D
stage=5_1_grt --only gatesim`` then passes, 22 of 22 runs on the synthesized
and the global-routed netlists, in 535 s.
