# ---------------------------------------------------------------
# files.mk                     Plane partition RTL for synthesis
# ---------------------------------------------------------------

# Every module sits in rtl/ in a file of its own name, so the list
# follows from the top module's instances
RTL_FILES := $(shell $(PYTHON) scripts/rtl_files.py rtl rsmp_plane)
