Routing the top
===============

Global routing of the top passed without overflow from the first run. Only
two gcell edges in the control band beside column 0 exceed their capacity by
one track, and the output band along the north edge, with its 2,632 return
pins and the port registers under them, shows no congestion marker. Detailed
routing failed three times before it was clean.

Tag SRAM pins off their tracks
------------------------------

::

  [ERROR DRT-0073] No access point for u_line_store0.u_tag.u_macro/addr_in[0] (fakeram7_256x32).
  300 pins have none

The line SRAMs stand where their M4 pins fall on the M4 tracks, but the tag
SRAMs stood a halo below them, 0.040 um off the 48 nm track grid. The
floorplan now lowers each tag SRAM by whole rows until its first pin lies on
a track (51.84 um).

SRAM backs and the read clock resets
------------------------------------

::

  violation type: Metal Spacing  srcs: u_line_store0.g_bank[1] u_line_store0.g_bank[2]  on Layer M4
  violation type: Short  srcs: net:rd_rst0_n inst:u_subch0  on Layer M6
  [WARNING DRT-9910] 12 violations are left after 6 rounds; this layout does not close.

Back-to-back SRAMs stood 20 nm apart, as the site grid left them, and their
M4 metal reaches their edges. They now stand at least the M4 spacing apart,
which widens each column by 0.108 um.

``rd_rstN_n`` feeds its partition's pin on the south edge and the scheduler
interface's synchronizer. With the partition abutting the die edge, its
blockage over every layer up to M6 surrounds the pin, and the only way out
shorted on M6. The partitions now stand 0.54 um (two rows) above the south
edge. Each south port faces its partition pin across a stub, and the reset's
branch leaves the stub below the partition.

Hold cells on global routes
---------------------------

Hold repair on global routes with the stage's 10 ps margin also padded every
end that met hold narrowly against crosstalk, which sign-off does not count
(3,110 cells with the final trees). It now aims at zero on global routes, and
the ECO mends what extraction moves (389 cells on 10 ends).

GDS merge
---------

The merge ended with status 0 and no GDS, because the SRAMs have no layout in
the kit and the script's SystemExit does not set an error status in the layout
tool. Errors are now raised as RuntimeError, the SRAMs are left empty by name,
as in the kit's own flow, and the partitions' final GDS is merged.

============================== ======== ======== ======== ======== ========
Figure                         Run 011  Run 012  Run 013  Run 014  Run 015
============================== ======== ======== ======== ======== ========
setup WNS, global routes, SS   -6.4     +35.1    -21.0    +0.3     +5.7
hold WNS, global routes        -0.5     +12.9    +10.7    +10.6    -0.1
hold cells on global routes    ..       6,821    4,568    3,110    36
router violations              stopped  12       0        0        0
============================== ======== ======== ======== ======== ========

The lift and the wider columns change the floorplan figures of the
specification: the die is 525.96 x 187.92 um, the control band 45.41 um.
