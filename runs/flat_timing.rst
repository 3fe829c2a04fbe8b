Flat timing across the hierarchy
================================

The top is timed by sign-off with the partition's Liberty view, which holds
only the partition's boundary arcs. Paths inside a partition that depend on
what the top hangs on its pins, and the real clock arrival at the partition's
registers, show only when both levels are read flat. ``make -j4
check-flat-timing`` reads the top netlist with the partition netlist linked
into all eight instances, each level's parasitics (``read_spef -path`` for
each copy), and the committed top SDC in each mode, one ``sta`` session for
each mode and corner. The same sessions are run on the top with the
partition's views, so every figure has its hierarchical counterpart. A clock
misses when its flat worst slack is negative, for setup or hold.

Read flat, the top must carry the partition's own exceptions, which
``scripts/flat_read.tcl`` adds:

- the lane FIFO crossings, bounded by one core period with hold cut, between
  each ``lclkP`` and the core clock, as the partition's SDC does for
  ``lclk`` and ``cclk``
- the 10% derate on ``fakeregfile_32x46``

First run, both levels placed
-----------------------------

No level had a clock tree yet, so both levels were read from their placed
databases (``TOP_STAGE=3_place PORT_STAGE=3_place``) with placement
estimates of the wires and ideal clocks. The flat read holds 167,383
instances. A flat session took about 2.2 minutes and a hierarchical one
about 1.1, and the twelve took 7.5 minutes four at a time.

The hierarchical figures equal the flow's own report of the second top
placement (``cclk_a`` -259.8 ps, TNS -57,146.9 ps at SS in ``high``), so the
two reads agree where they should::

  TIMING rau_top hier high slow setup cclk_a wns -259.8 tns -57146.9 failing 543
  TIMING rau_top flat high slow setup cclk_a wns -259.8 tns -57146.9 failing 543

Where they differ (worst slack in ps):

=====  ======  =====  =========================  =======  ======
mode   corner  check  clock                      hier     flat
=====  ======  =====  =========================  =======  ======
high   SS      setup  ``lclk0``                  +515.3   +447.8
high   SS      setup  ``lclk4``                  +515.3   +187.0
high   SS      setup  ``lclk7``                  +515.3   -27.0
high   FF      hold   ``lclk0`` to ``lclk7``     +17.1    -12.4
high   FF      hold   ``cclk_a``                 -0.5     -3.2
low    SS      setup  ``lclk0`` to ``lclk7``     +1141.8  +996.3
shift  SS      setup  ``tclk``                   -25.5    -122.6
shift  FF      hold   ``tclk``                   -0.5     -12.4
=====  ======  =====  =========================  =======  ======

Three causes, none of which the timing view can show:

- Lane setup falls from partition 0 to partition 7. The last flop of each
  partition's lane chain is a functional flop (``u_rx.in_data[73]``) and
  drives ``scan_out[1]`` with no port buffer, so the top's wire from the
  partition to its scan pin at the west edge loads it. At ``u_port7`` that is
  165.5 fF::

     3  165.5 1459.2  546.1  546.1 ^ u_port7/u_rx.in_data[73]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                            -27.0   slack (VIOLATED)

  A buffer on every partition output would remove it. It has been passed to
  the flow.
- Lane and core hold at FF is the placed partition's own hold (-12.4 ps in
  its own report after placement), which its later hold repair takes up. The
  view was written from the same database but carries no internal paths.
- In ``shift`` the worst path runs from ``scan_en`` through a serial chain
  of 80 ``BUFx16f`` slew buffers at the top, reaches ``u_port7`` at 8.4 ns,
  4.4 ns after the pin, and passes 26 more inside it to a clock gate's
  ``SE`` at 9.8 ns. The partition's SDC allows the top 1 ns of wire after
  the 4 ns outside the pin, and the top's chain alone takes four times that.
  The resizer strings the buffers along the row instead of building a tree.

Partition with port buffers
---------------------------

The partition was placed again with a buffer on each ``scan_out`` pin and
without the RTL's tie cells on those pins, and taken through its clock tree.
Read flat under the same placed top (``PORT_STAGE=4_cts``, clocks still
ideal), lane setup no longer depends on the partition's place in the row:

=======  ==============  ==============
clock    placed (ps)     port buffers
=======  ==============  ==============
lclk0    +447.8          +394.5
lclk4    +187.0          +394.5
lclk7    -27.0           +394.6
=======  ==============  ==============

The worst lane path is now a lane input, which passes a hold buffer from
the partition's repair (``hold1884``, 139 ps), so ``lclk0`` lost 53 ps. ``shift`` at SS is still -142.4 ps flat, the ``scan_en`` chain
being unchanged at the top.

Not checked
-----------

- Clocks were ideal, so this run says nothing about the real latency at the
  boundary. The run on the routed levels with propagated clocks is the one
  that counts.
- The placed databases predate the partition's clock tree and routing and
  the top's third placement.
