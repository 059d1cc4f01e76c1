Partition power grid for the static drop
========================================

Run r06 failed static IR drop (0.637% on VDD, 0.607% on VSS, limit 0.6%). The
worst points were the SRAM clock buffers and the SRAMs in the middle row. The
channels between SRAM pairs had no M5 strap within about 4.5 um, so the
buffers there drew through the M1 and M2 rails, and each net reached the
partition's supply pins over only 18 M6 shapes.

Two tries were measured with ``signoff run --only power,ir``:

========================================================= ============ ============
grid                                                      VDD          VSS
========================================================= ============ ============
r06 grid                                                  0.637%       0.607%
M5 pairs only beside the channels without a strap nearby  0.805%       0.31%
M6 at half the pitch (36 pin shapes a net), M5 over the   0.29%        0.24%
SRAMs at 0.216 um, an M5 pair beside every SRAM gap
========================================================= ============ ============

The first try left one clock buffer just past the end of the rails that its
new strap reached, and its drop rose. The second, kept in the flow, brings the
drop to under half the limit.

The same rebuild placed the SRAM row on a multiple of 4.32 um, which puts the
SRAM pins on the M4 tracks from the floorplan on, and moved the buffering and
renaming of the scan outputs into the stitch. Timing and routing stayed clean:

=========================== ============= =============
figure                      slow corner   fast corner
=========================== ============= =============
worst setup                 +67.8 ps      +260.4 ps
worst hold                  +34.7 ps      +11.9 ps
clock skew                  25.9 ps       23.6 ps
=========================== ============= =============

The global route ends with one horizontal gcell edge one track over its
adjusted capacity at the pin edge of response SRAM 2, with free tracks left,
and detailed routing finished with no violations. The floorplan check passed
all sixteen rules.
