# nqg layout settings, speed grade 1200

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The grade takes the die and core of the 1.1 GHz block as fixed coordinates, so that either drops
# into the same place at the top. Pins and macros follow from the outline, as they do there.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 157.562 131.963
export CORE_AREA = 2.052 2.160 155.520 129.870

# clock tree
# The grade's tree hung a leaf gate 110 um from its driver, whose clock pin then saw 82 ps of slew
# at TT against 60 ps. Cells of the tree stand at most 70 um apart, for 13 more buffers.
export CTS_BUF_DISTANCE = 70
