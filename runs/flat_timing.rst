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

Third top placement
-------------------

The top was synthesized and placed again (48 um south strip, core clock mux
beside its pins) and read flat with the
partition after global routing (``TOP_STAGE=3_place PORT_STAGE=5_1_grt``,
188,184 instances). Clocks are still ideal, because the top has no tree:

=====  ======  =====  ==========  ============  ============  ============
mode   corner  check  clock       first, flat   third, hier   third, flat
=====  ======  =====  ==========  ============  ============  ============
high   SS      setup  ``cclk_a``  -259.8        -258.1        -258.1
high   SS      setup  ``lclk7``   -27.0         +411.9        +394.6
high   FF      hold   ``cclk_a``  -3.2          -0.4          -3.3
high   FF      hold   ``lclk7``   -12.4         +17.2         +14.7
shift  SS      setup  ``tclk``    -122.6        +553.4        +599.1
shift  FF      hold   ``tclk``    -12.4         -0.4          -3.3
=====  ======  =====  ==========  ============  ============  ============

- Setup of the core clock is the top's own (``u_hairpin.read_ptr`` to
  ``u_hairpin.ready_q``), the same flat and hierarchical, with the total
  down from -57,146.9 ps to -13,589.7 ps.
- ``scan_en`` is still a serial chain of ``BUFx16f`` at the top, but it now
  reaches ``u_port7`` at 7.4 ns instead of 8.4 ns, and ``shift`` setup
  passes by 599 ps. It still takes 3.4 ns of top wire where the partition's
  SDC assumes 1 ns.
- Hold at FF misses by 3.3 ps flat against 0.4 ps with the views, at the
  top's memories and the mux's synchronizers. Both figures come before the
  top's tree and hold repair.
- The whole run took 5.8 minutes, the netlist written from the placed top
  included, with four sessions at a time.

The flat read found 855 drivers without parasitics in the first run, all of
them tie cells and unused FIFO read data bits, and the partition and top
parts of each boundary net add up (``bank_bw_data[0]``: 1.909 fF at the top,
0.040 fF inside ``u_port0``, 1.95 fF flat).

Not checked
-----------

- Clocks were ideal in every run with the top, so none says anything about
  the real latency at the boundary. The run on the routed levels with
  propagated clocks is the one that counts, and it has not been made: the
  partition was still in detailed routing and the top had no tree when this
  record was written.
- Alone, the partition after global routing passes ``high`` and ``low``
  (setup ``cclk`` +48.5 ps at SS) and misses hold in ``shift`` by 55.1 ps at
  SS and 42.7 ps at FF, from ``scan_en`` and ``scan_in`` into flops clocked
  about 47 ps after the mean arrival. Sign-off's partition check sees the
  same paths.
