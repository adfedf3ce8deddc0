Bank detailed route convergence
===============================

The bank's detailed route did not converge in the first full pass. The second
pass (placement density 0.45) was rerun from its global-routed database on
8 threads with the first two router passes and a marker report
(``detailed_route -droute_end_iter 1``)::

   [INFO DRT-0120] Large net _13528_ has 506 pins which may impact routing performance.
   [INFO DRT-0199]   Number of violations = 11874.
   [INFO DRT-0267] cpu time = 03:53:58, elapsed time = 00:25:06
   [INFO DRT-0199]   Number of violations = 2419.
   [INFO DRT-0267] cpu time = 06:50:57, elapsed time = 00:54:19

Global route of the same placement used 33% of the routing resources, with
no overflow on any layer::

   Layer         Resource        Demand        Usage (%)
   M2              283276        106401           37.56%
   M3              376823        153373           40.70%
   M4              292009         93898           32.16%
   M5              297170         77688           26.14%
   M6              203966         51810           25.40%

The markers are spread over the whole core, with more in the channels between
the register files. Of the 2,419 left after the second pass, 2,025 are between
signal nets, 927 of them end-of-line keep-outs on M2 and 213 end-of-line
spacings on M2. On M2 they fall on the tracks in the middle of the rows (the
third and eighth of the ten 54 nm slices of the 0.54 um row pair hold 700 of
the 1,446 M2 markers), where the router reaches the M1 pins of neighbouring
cells. Their position along the rows does not follow the M5 straps. Another
303 are M3 spacings to the supply vias that join the M2 rails to the M5
straps. So the markers come from pin access in rows of abutting cells, not from
a lack of tracks.

The 506-pin net is the inverted ``test_mode`` that selects the register
files' bypass multiplexers. The flow's constraints hold ``test_mode`` at 0,
and repair passes over the nets of a constant, so one INVx1 drove 505 loads
with a slew of 5.6 ns in the sign-off corner. At the top the ``test_mode``
port net reached the clock multiplexers with a slew of 26 ns.

Changes
-------

- ``repair_electrical`` (``flow/common.tcl``) frees ``test_mode`` for every
  slew and load repair at both levels.
- Every bank cell gets a site of padding on each side in placement and
  legalisation (``cell_padding`` in ``flow/sgf_bank/setup.tcl``).
- Global route keeps capacity on the low layers for pin access: adjustments
  of 0.6 on M2, 0.4 on M3 and 0.2 above, against a flat 0.25.

The same padding at the top crashed the detailed placer (a segmentation fault
in ``Opendp::placeGroups``) with and without a new fence for the lane ports,
so the top keeps its cells unpadded. The same layer adjustments at the top kept
its global route in congestion iterations for 55 minutes, where the first
pass had finished the whole stage in 30, so that run was stopped and the top
keeps a flat 0.25. The
lane-port fence itself (to hold the queue registers beside the 810 ps inputs)
failed legalisation with DPL-0016, because global placement had left its
registers up to 180 um away, and was dropped.

Result
------

The bank rebuilt with these changes (commit ecad455) placed at +0.5 ps, built
its tree at +2.2 ps and routed globally at -55.1 ps with 24,397 cells. Its
pin access took 23 s (1 min 52 s before), and the detailed route reached no
markers in its fifth pass, after 2 h 4 min on 8 threads::

   [INFO DRT-0199]   Number of violations = 9209.
   [INFO DRT-0199]   Number of violations = 1338.
   [INFO DRT-0199]   Number of violations = 920.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for LVTN.

The stage then stopped in fill, because the filler list held only the RVT
fillers, and its routed database was lost with it. The filler list now holds
the fillers of every flavour, and the stage writes the routed database before
fill.

The markers of the second pass, counted by the cell under each marker,
point at four complex gates::

   markers  layer  cell                 instances
       581  M2     AO221x1_ASAP7_75t_L        488
       131  M2     AO222x2_ASAP7_75t_L        336
       101  M2     OA222x2_ASAP7_75t_L        537
        58  M2     OA33x2_ASAP7_75t_L         110
        83  M2     AO21x1_ASAP7_75t_L       1,497
       144  M2     SDFHx1_ASAP7_75t_L       4,092

Synthesis and repair now leave these four out. The bank then synthesises to
19,362 cells (18,452 before) for 1.4% more area.
