# ---------------------------------------------------------------
# files.mk                     Top-level RTL for synthesis
# ---------------------------------------------------------------

# Every module sits in rtl/ in a file of its own name, so the list
# follows from the top module's instances. The partition's files are
# read too, although it stays a black box, because the front end
# elaborates every module below the top.
RTL_FILES := $(shell $(PYTHON) scripts/rtl_files.py rtl rsmp_top)
