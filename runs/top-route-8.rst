Run top-route-8
===============

The top of release 1.2, from the tree stage to GDS against the views of
partition-route-5, with the netlist and placement of top-route-7 (the RTL is
that of release 1.1). The layout scripts are those of commit 8d0893b. The
causes behind the changes are in runs/correlation-2.rst. The two trials
before it are top-trial-10 (the bound of 20 ps and the new reference) and
top-trial-11 (leaf balance added), each from the tree stage.

Changes
-------

- The bank group's offset is measured against the mean of the balanced
  registers, as the plan and the flat check define it.
- The route stage no longer tunes the group on global routes. The ECO stage
  measures the group, the partitions' pins and the register leaves on the
  extracted route, and pads or resizes what lies outside the tree stage's
  tolerances.
- The tree builder is bounded at 20 ps of skew, and the tree stage resizes
  leaves more than 12 ps late and pads leaves more than 10 ps early.
- The ECO stage mends pins over the slew limit with a stronger buffer at the
  driver or a buffer of their own.

What each stage did
-------------------

- Tree stage: 19 leaves resized and 7 padded, no gate or partition pad, the
  bank group at -99.1 ps against the registers' mean of 336.8 ps, 132 hold
  cells (0.2% of the cell area).
- Route stage: 9.2% of the die over routing capacity at global route, no
  overflow, no router marker. On global routes the group read -94.0 ps and
  was left as it was.
- ECO stage: 26 leaves and partitions outside the tolerances. One pad at
  u_part0 (its registers from 320.4 to 342.8 ps, since a pad's step there is
  about 20 ps), 12 leaf pads and one resize. One pin over the slew limit,
  rebuffer22290/A at 363.6 ps behind a BUFx3 and 53 um of wire: the driver
  became a BUFx6f. The port buffer of seq_flyback restored, one hold buffer.
  The new nets routed in 47 s without a marker, and the group stayed at
  -99.1 ps.

Figures
-------

=================================== ================== ==================
Figure                              top-route-7        top-route-8
=================================== ================== ==================
Die over routing capacity (route)   9.4%               9.2%
Router markers                      0                  0
Setup, router's timer, func SS      +31.7 ps           +34.0 ps
Hold, router's timer, FF            +12.1 ps           +12.7 ps
Skew over both levels, router (SS)  75.9 ps            40.0 ps
Bank group, router, against all     -112.9 to -115.0   -98.3 to -100.5
Skew over both levels, flat (SS)    77.4 ps            36.2 ps
Bank group, flat (SS)               -117.3 to -119.5   -103.7 to -105.9
Flat setup (SS), hold (FF)          +40.2, +10.5 ps    +38.2, +11.0 ps
Sign-off setup (SS), hold (FF)      +37.5, +10.5 ps    +33.4, +11.9 ps
=================================== ================== ==================

The flat figures of top-route-8 come from the sign-off command's slack and
electrical checks on this layout (before the whole run) and the project's
flat checks on its netlist and parasitics. The flat skew is less than the
router's, because the router's figure takes each partition's registers from
the view's widest spread.

Not checked here
----------------

The whole sign-off run and the power of this layout are in
runs/signoff-placitas_xtc-5.txt and runs/power-1.2.rst.
