# ---------------------------------------------------------------
# files.mk                     Top-level sources, views and constraints
# ---------------------------------------------------------------

# Every module sits in rtl/ in a file of its own name, so the list
# follows from the top module's instances. The partition's files are
# read too, although it stays a black box, because the front end
# elaborates every module below the top.
RTL_FILES := $(shell $(PYTHON) scripts/rtl_files.py rtl rsmp_top)

# Partition views, written by the partition's own flow (make views
# LEVEL=rsmp_plane). Every stage from the floorplan on reads them.
BLOCK_VIEWS := build/rsmp_plane/views/rsmp_plane.lef \
               $(foreach corner,ss tt ff,build/rsmp_plane/views/rsmp_plane_$(corner).lib)

# The partition's mean register clock arrival at SS, which the clock tree
# stage adds to the arrival at its clock pin, and its layout, which the
# final stage merges into the GDS
BLOCK_LATENCY := build/rsmp_plane/views/rsmp_plane_ss.latency
BLOCK_GDS     := build/rsmp_plane/6_final.gds

# Placement and its setup repair run in mode func. With scan_en free,
# the flow times it as a data input whose 4,700 loads must settle within
# the 943 ps period, which steered one placement to -382 ps against -30 ps
# in mode func. Shift runs at 10 ns and is timed by sign-off, and its hold
# repair comes after the clock tree, with the flow constraints again.
PLACE_SDC_FILE := constraints/rsmp_top.func.sdc

# Setup repair after the tree runs in mode func too; hold repair runs with
# the flow constraints, whose free scan_en gives the shift paths theirs.
SETUP_SDC_FILE := constraints/rsmp_top.func.sdc
