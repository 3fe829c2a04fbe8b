rau_port: a shorter core clock tree
===================================

The partition's two clock trees are built by hand in the tree step
(flow/rau_port/clock_tree.tcl), and the leaf cells are sized afterwards so
that every group of registers arrives near the mean of its clock
(flow/rau_port/leaf_sizes.tcl). In ``port-final-9`` the core tree took
106.2 to 156.6 ps from the ``cclk`` pin at SS, against the plan's 100 ps
with a spread of 20 ps, and the partitions' registers had become the
latest sinks of the whole core tree. This pass shortens and evens out the
core tree without touching the rest of the partition's flow.

Where the time went
-------------------

We read the routed tree of ``port-final-9`` stage by stage on its extracted
routes at SS (mean of early and late arrival, as the project's clock check
takes it). The times below are from the ``cclk`` pin to each cell's input
and over each hop.

=========================  ==========  ==================================
hop                        time (ps)   note
=========================  ==========  ==================================
pin to root                11          root 22 um east of the pin
root net (cell and wire)   37 to 57    one BUFx16f over 101 um
branch to tap or gate      31 to 43
wide gate to tap           27 to 50    two gates of 264 and 128 registers
gate to tap                29 to 39    two taps under each small gate
tap to register            19 to 33
=========================  ==========  ==================================

- The root stood at the mean of its loads (x 77.7 um, where most branches
  are), so its wire to the two west branches (x 7 and 21 um) was 70 um long
  and took 27.5 ps. The BUFx16f drove 16 branches and both wide gates on
  that net, whose inputs saw up to 109 ps of slew.
- The 64 clock gates of the stale-cell filter's head copies (16 registers
  each, 1,024 registers in all) hung below a branch and drove two taps
  each. Those registers passed four cells and came 136 to 157 ps. The free
  registers and those behind the two wide gates passed three and came 106
  to 139 ps.
- The leaf sizing matches each group's mean to the clock's mean, but the
  gated groups were already at their largest size, so the spread stayed.

Fix
---

- A gate with at most 16 registers (``RAU_TREE_GATE_DIRECT``) is moved to
  the centre of its registers and drives them itself as an ICGx8DC. Every
  core register is now three cells below the pin. The registers of the
  filter lie over about 25 x 18 um for each gate, and their clock slew
  stays under 47 ps at SS on the placement estimate.
- Root and branches are BUFx24. Its input loads 2.35 fF, as the BUFx16f's
  does, so the larger cell costs the net above it nothing.
- A branch drives 40 fF of input capacitance (``RAU_TREE_BRANCH_LOAD``).
  A gate's clock pin weighs 5.9 fF on ICGx8DC, and the core tree gets 17
  branches.
- The root is tried at nine points on the line from the middle of its
  loads' box (x 58 um, near the pin) to their mean (x 81.6 um), and stays
  where its latest load is earliest on the placement estimate. The tree
  step prints::

    clock tree cclk: root at 69.8 14.3 um, latest root load at 77.8 ps
    clock tree cclk: 694 registers on 64 taps, 64 gates (64 driving their registers), 2 wide gates on the root, 17 branches

  On the placement estimate the root's wire then took 8.5 to 20.4 ps to
  its loads, against 11.0 to 28.5 ps with the root at the box centre
  (``port-cts-7``).
- The leaf sizing runs three rounds instead of two. The third round
  still resized 27 to 59 leaves in the routed runs (the script's comment
  says about ten), and with two the latest sink was 5 ps later.
- The root keeps clear of the FIFO macros' row, and clock gates keep their
  two strongest sizes (see below).

Trials on the placement estimate
--------------------------------

Each trial ran the tree step on the placement of ``port-final-9`` and was
read with the placement estimate of the wires (``set_wire_rc -clock -layer
M5``), which read the old tree within 7 ps of its routed figures.

============  ===========================================  ==================  ==================
run           tree                                         core SS (ps)        core FF (ps)
============  ===========================================  ==================  ==================
port-final-9  as built (its tree step)                     113.0-153.3 (40.3)  70.7-100.6 (29.9)
port-cts-3    small gates drive their registers, root at   127.9-168.4 (40.5)  82.3-118.6 (36.3)
              the mean, 26 BUFx16f branches
port-cts-4    BUFx24 root at the box centre                115.0-166.8 (51.8)  79.0-129.6 (50.6)
port-cts-5    and 14 BUFx16f branches (load 60)            109.3-144.7 (35.4)  71.4-103.6 (32.2)
port-cts-6    8 BUFx24 branches, gates as ICGx5            107.7-146.9 (39.2)  71.2-104.6 (33.4)
port-cts-7    17 BUFx24 branches (load 40), ICGx8DC        110.1-143.5 (33.4)  72.1-104.6 (32.5)
port-cts-8    as port-cts-7, root at the mean              124.8-157.7 (32.9)  80.5-108.8 (28.3)
port-cts-9    split root: a root and two spine buffers     122.3-153.6 (31.3)  78.0-103.5 (25.5)
              (four cells deep)
port-cts-10   two roots on the pin                         119.9-155.7 (35.8)  68.8-98.9 (30.1)
port-cts-11   leaves sized to the latest group             108.9-151.1 (42.2)  70.1-107.4 (37.3)
port-cts-12   as port-cts-7, root searched, three rounds   124.8-145.3 (20.5)  82.7-100.0 (17.3)
port-cts-13   as port-cts-12, load 35 (24 branches)        129.3-157.8 (28.5)  85.1-109.6 (24.5)
port-cts-14   leaves sized by their extreme sinks          124.8-150.6 (25.8)  82.7-100.4 (17.7)
port-cts-15   commit ecaf886 (two rounds), stopped in      124.8-150.5 (25.7)  82.7-100.4 (17.7)
              global route
port-cts-16   tree step of port-final-10 (4c6c979)         124.8-145.3 (20.5)  82.7-100.0 (17.3)
port-cts-17   tree step of port-final-11 (bae844f)         115.0-141.8 (26.8)  75.8-101.4 (25.6)
port-cts-18   tree step of port-final-12 (708cb90)         129.6-150.4 (20.8)  83.4-103.0 (19.6)
============  ===========================================  ==================  ==================

Figures are the earliest to the latest register or macro clock pin, with
the skew in parentheses. Two more trials gave exactly the figures of
``port-cts-6`` and ``port-cts-7`` (gates as ICGx5 with a load of 40, and
taps of 20 registers), because the bisection that forms the groups gave
the same groups.

- The split root (``port-cts-9``) makes every stage even (root 31 ps, spine
  29 to 37, branch 31 to 44, leaf 22 to 33), but the fourth cell costs
  more than the wire that it saves.
- Two roots on the pin (``port-cts-10``) load the pin with two inputs and
  55 um of wire, and the port's driving cell then takes 31 to 36 ps to
  reach them. It would also change the pin's load at the top.
- Sizing the leaves toward the latest group (``port-cts-11``) or by their
  extreme sinks (``port-cts-14``) moved the gates' sizes and with them the
  branch loads, and both came out later than sizing by the mean.

Routed candidates
-----------------

Three trees were routed. The project's clock check (``make
check-clock-tree-port``) reads each routed and extracted database from the
pins, with the same figures in ``high`` and ``low``. Sign-off ran in parts
(see below).

=====================  ==============  ==============  ==============  ==============
figure                 port-final-9    port-final-10   port-final-11   port-final-12
=====================  ==============  ==============  ==============  ==============
flow commit            (main)          4c6c979         bae844f         708cb90
root cell at (um)      77.7, 7.3       72.7, 14.3      72.7, 5.6       78.7, 13.0
core, SS (ps)          106.2-156.6     120.3-144.4     108.5-152.1     124.5-156.6
core skew, SS (ps)     50.4            24.1            43.5            32.2
core, FF (ps)          66.8-106.7      79.1-105.0      71.7-116.9      81.4-114.8
core skew, FF (ps)     39.8            25.9            45.2            33.4
lane, SS (ps)          121.0-134.1     136.6-159.0     126.8-149.1     122.5-149.9
lane, FF (ps)          75.4-86.4       83.3-106.9      78.2-101.9      74.8-101.3
setup, SS (sign-off)   +117.7          +130.2          +129.2          +132.3
hold, FF (sign-off)    +1.7            +8.8            +10.3           +9.2
static drop VDD, VSS   0.64% (worst)   1.36%, 1.31%    0.73%, 0.87%    0.73%, 0.84%
clock slew at TT       pass            pass            61.6 ps         pass
=====================  ==============  ==============  ==============  ==============

- ``port-final-10`` has the best tree: the latest core sink 12 ps earlier
  than before and half the spread. Sign-off's static drop fails there,
  at the root itself::

    fail drop/VDD: 1.3577 % (at most 1), 9.5 mV at cclk_root (72.684, 14.31)
    fail drop/VSS: 1.3119 % (at most 1), 9.18 mV at cclk_root (72.684, 14.04)

  The root had been legalized against the halo of the east FIFO macro.
  Read along its row, the drop falls from 9.5 mV at the root to 3.0 mV at
  x 75.9 um and 0.5 mV at x 81.9 um, so the rails there reach a VDD strap
  on one side only, about 10 um away. The root draws the current of about
  80 fF switched every cycle.
- ``port-final-11`` moved the root below the macro row. Static drop
  passed, but the routed root wire to the gated registers took 11 to
  33 ps (20 to 25 on the estimate), and the latest sink came back to
  152 ps. Sign-off's clock check failed on slew::

    fail slew/shift/TT: 61.601 ps (at most 60), u_filter.head_seq[610]$_DFF_P_/CLK; 4 of 2901 pins over

  That group's gate had been sized down to ICGx5 by the leaf sizing, so
  gates now keep ICGx6p67DC and ICGx8DC only.
- ``port-final-12`` moves the root sideways to 8 um past the east end of
  the macro row, past the first VDD strap. Its spread is two thirds of the
  old one, but its latest core sink is where it was (156.6 ps at SS) and
  later at FF (114.8 against 106.7 ps). On the placement estimate this
  root's latest load was 83.4 ps, against 77.8 ps for ``port-final-10``.

``port-final-12`` passes sign-off's timing and drop checks and narrows
the spread (32.2 against 50.4 ps at SS), but it does not shorten the tree.
``port-final-10`` shows what the tree itself can give once the root has
power beside the macro row. Neither had a whole sign-off run, so the
project's flow keeps the tree of ``port-final-9`` (its SIGNOFF PASS
stands) and the trials stay on their own branch, merged for their
history only: the figures above come from commits ecaf886 to 708cb90,
built in a separate build folder.

What was run
------------

- Sign-off on ``port-final-10``: ``--only timing`` passed whole
  (setup +130.2 ps, hold +8.8 ps). A second part with every other check
  passed lock, size, structure, design, equiv, lvs, grid, macros, power,
  crossings, placement, rtl, bench and coverage, and failed ir as above.
  Its routing check was killed by the kernel for memory (``openroad exited
  with -9``), and the run was stopped in drc once ir had failed, so
  mutants, gatesim, drc, routing, goals, faults, levels and record did
  not report. Two earlier whole runs were killed the same way while the
  machine's other job held 44 to 46 GB.
- Sign-off on ``port-final-11``: ``--only ir,timing``. Only the clock slew
  item failed.
- Sign-off on ``port-final-12``: ``--only ir,timing`` passed whole
  (setup +132.3 ps, hold +9.2 ps, static drop 0.73% and 0.84%). The
  other checks were not run on it.
- The partition views of ``port-final-12`` were written (``make
  views-port``, one corner a session), and the top has not read them. A
  first views run was stopped at its start, because an edit to a comment
  in flow/rau_port/leaf_sizes.tcl had changed the tree stage's stamp and
  make began to rebuild from the tree step. The edit was dropped.
- Not run: flat timing across the hierarchy and the top's clock check,
  since the top has not been built against these views; the rate switch
  simulation; a whole sign-off run with ``--record``. The record check
  compares the main figures with runs/signoff.csv, which this pass does
  not change.

Open
----

- The plan's 100 ps and 20 ps are not reached. Three cells at 30 to 45 ps
  each (BUFx24 at SS with 40 to 80 fF on its net) and the pin's 11 ps leave
  little below 120 ps, and the root's net alone takes 43 to 55 ps.
- The routed root wire differs from its placement estimate by up to 8 ps,
  and the root search works on the estimate, so a root position that
  wins there can lose once routed (``port-final-11``).
- The lane tree shares the tree settings (4 BUFx24 branches at a load of
  40, against 8 BUFx16f at 30 before). It stays within its 350 ps and
  80 ps but is later and wider than before. A branch load of its own for
  the lane tree was not tried.
- A root beside a macro needs power that the grid does not give there. A
  strap at the macro row's ends (flow/rau_port/pdn.tcl) would let the
  root stand where ``port-final-10`` had it.
