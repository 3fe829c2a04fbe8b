rau_top: static drop at the partitions
======================================

Sign-off's ``ir`` check on the first routed top (``top-final-1``) read
40.2 mV of drop on VDD (5.74%, limit 2%), worst at the eight partition
instances (``u_port4`` 0.6598 V), while the top's own cells stayed above
about 0.68 V. This study reran sign-off's own drop script on copies of that
database, with the candidate grids transplanted into it, and solved its
resistor network (``write_pg_spice``) to see where the drop builds up.
Nothing was routed again.

Cause
-----

The solver ties each partition to one node, joined to the middle of each of
its six M6 VDD pins, and draws all of its 35.1 mA (24.6 mW) there. The
top's M7 straps, at a 10.8 um pitch, bear no relation to the 121.1 um
partition pitch, so the nearest M6-M7 vias to ``u_port4``'s pin middle sat
6.0 and 4.8 um away: 7.9 and 6.3 ohm of 0.288 um M6. Along the two main
paths to ``u_port4`` (mV):

=============================  ===================  =======================
segment                        top pin row          lower pin rows
=============================  ===================  =======================
M9, bump to M8                 0.8                  13.7
M8 sideways (1.6 um strap)     5.3                  3.9
M7-M8 via                      0.4                  0.3
M7                             3.5                  5.4
M6-M7 via                      1.2                  0.4
M6 pin, via to its middle      29.2                 16.6
=============================  ===================  =======================

Only two M8 VDD straps crossed each partition, and the bumps at y 174 and
180 um had none beside them. Mending the partitions alone would not pass:
the window register file ``u_seq.u_win1.u_mem`` (19.3 mV) and some top
cells (15.7 mV) were also over 2%.

Change
------

flow/rau_top/pdn.tcl now derives the M7 pitch from the partitions' pins: an
eleventh of the partition pitch (11.011 um) puts a VSS and VDD pair on each
partition's centre line, and one more strap of each supply stands 1.05 um
out (at 1.008 um the grid step drops it). M8 takes the partitions' pin
pitch of 5.4 um at 1.7 um wide, M9 repeats the bump straps every 5 um, and
the window register files get a grid of their own with one 0.408 um M5 pair
over the middle of their M4 bars. Results of the copied drop script on
``top-final-1`` with each grid (worst point):

=======================================  ======================  ======================
grid                                     VDD                     VSS
=======================================  ======================  ======================
``top-final-1``                          40.2 mV, 5.74%          not in one piece
M7 at 11.011 um, M8 at 5.4 um            14.6 mV, 2.09%          14.9 mV, 2.13%
and the outer M7 straps, register files  12.5 mV, 1.78%          13.3 mV, 1.89%
and M9 at 10 um                          11.7 mV, 1.66%          12.7 mV, 1.81%
and M9 at 5 um (committed)               10.8 mV, 1.54%          11.5 mV, 1.65%
=======================================  ======================  ======================

The extra M7 blocks 14 to 41 more of the 1,736 M7 tracks over each
partition and 137 more of 15,374 across the die (0.9%); M8 and M9 carry no
signals.

Not checked
-----------

- The figures come from the shapes that the grid step built on a copy of
  the top's floorplan, copied into ``top-final-1``. The flow's floorplan
  stages then ran with the committed grid in a trial folder (commit
  054d00f): the grid step ended without error, with 24 PDN-0110 warnings
  where M7 VSS straps overlap M6 strap ends by 0.02 um or less at four
  partition edges, with no via, and the floorplan check's pin, macro and
  channel items pass there (its scan items need a placed database).
  Placement, routing, DRC and LVS on the new grid are not done.
- M9 straps keep 0.8 um between VDD and VSS, where the technology LEF asks
  1.0 um for metal 1 um wide or more; the first pass had the same.
- Powers are sign-off's own at one corner (6.4 mW per 64x64 register file
  and 4.5 mW per 256x128 memory). No current density limit was checked.
- The partition's own share of the drop (0.66%, ``port-final-8``) is not
  added to the top's figure here.
