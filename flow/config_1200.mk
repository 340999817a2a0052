# nqg layout settings, speed grade 1200

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The grade's tree hung a leaf gate 110 um from its driver, whose clock pin then saw 82 ps of slew
# at TT against 60 ps. Cells of the tree stand at most 70 um apart, for 13 more buffers.
export CTS_BUF_DISTANCE = 70
