Own layout checks
=================

Sign-off measures timing, clocks and layout level by level. The targets that
it does not measure are covered by our own scripts, each a make target that
fails on a miss and on anything that keeps it from measuring (a missing
database, netlist, parasitics or report line, or a tool that stops):

=========================  ==============================  =================================
target                     measures                        limit
=========================  ==============================  =================================
``check-clock-tree``       core and lane clock insertion   600 ps and 100 ps (core),
                           and skew, both levels flat      350 ps and 80 ps (lane)
``check-flat-timing``      setup and hold, both levels     no negative slack
                           flat, all modes, SS and FF
``check-slvt``             SLVT share of cells             32% at each level and overall
``check-floorplan-port``   starting utilization, pins,     54%, channels 12 um
``check-floorplan-top``    macros, channels, scan chains
=========================  ==============================  =================================

``make -j4 own-checks`` runs them all on the final databases
(``PORT_STAGE`` and ``TOP_STAGE`` select others). The clock and timing
checks read the final netlist and extraction of each level. For an earlier
stage they write the netlist from the database and estimate its wires from
placement. Results go to ``build/checks``. The clock tree and flat timing
records are kept apart.

SLVT share
----------

Every standard cell counts, with taps, fillers and decaps left out. The
overall share counts the partition eight times.

=========  ===================  =======  ======  ======  =====  =====
level      database             cells    RVT     LVT     SLVT   share
=========  ===================  =======  ======  ======  =====  =====
rau_port   clock tree           13,569   7,501   6,049   19     0.1%
rau_top    second placement     78,725   38,910  39,815  0      0.0%
unit                            187,277                  152    0.1%
rau_port   global route         13,748   7,680   6,046   22     0.2%
rau_top    third placement      78,142   39,038  39,104  0      0.0%
unit                            188,126                  176    0.1%
=========  ===================  =======  ======  ======  =====  =====

Synthesis maps to LVT and RVT only, so SLVT comes only from repair, and the
share stays far under the limit.

Utilization and channels
------------------------

The floorplan check gives the partition's starting utilization as the
synthesized area over the core. It passes within 2 points of 54%, and it
now also reports how far the cells have grown:

=================  ========  =======  ==========================
partition          start     now      growth over synthesis
=================  ========  =======  ==========================
placement          52.5%     61.4%    17.0%
clock tree         52.5%     71.9%    36.9%
global route       52.5%     72.3%    37.7%
=================  ========  =======  ==========================

The growth after the tree is mostly its 2,018 hold buffers. At the top the
widest channel is 10.01 um on the second and on the third placement (48 um
south strip), with every channel of the plan measured (between partitions,
between the partition row and the bank row, and inside each bank pair), and
the chains are whole::

  channels: widest 10.01 um
  scan: scan_out[16] has 8044 flops
  scan: scan_out[19] has 78 flops
  FLOORPLAN CHECK PASS rau_top

On the floorplan database itself the check fails, because the chains are
stitched only in global placement, so it is run from placement on.

Planted cases
-------------

``make own-checks-bad`` runs each new check on the placed partition with a
fault planted (``tests/cases``), and ``make check-floorplan-bad`` the
floorplan check. Each must fail, and for the planted reason:

=========================  =====================================  ==========================================
target                     planted fault                          what the check reports
=========================  =====================================  ==========================================
``check-clock-tree-bad``   5 ns on one register's clock wire      core clock MISS, that register the latest
``check-flat-timing-bad``  1.5 ns on one register's data wire     cclk setup MISS at -1305.2 ps, that
                                                                  register the worst endpoint
``check-slvt-bad``         every RVT cell swapped to SLVT         MISS at 48.9%
``check-floorplan-bad``    mirrored FIFO macro, lane pin on the   all three named
                           south edge, routing up to M7
=========================  =====================================  ==========================================

All four failed as planted on the placed partition.

Not checked
-----------

- No level was routed when this record was written, so every figure here is
  from placement, the partition's clock tree or its global route.
- The SLVT share of the routed levels, after the last timing repair, is
  still to come.
