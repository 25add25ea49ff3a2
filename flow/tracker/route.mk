include flow/tracker/config.mk

# From the clock tree on, repair sees the slow and the fast corner together, and the register file's
# typical-only view stands in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold is repaired 10 ps past zero, because the partition's hold reads 4 to 6 ps worse in flat timing
# than alone.
export HOLD_SLACK_MARGIN = 10
