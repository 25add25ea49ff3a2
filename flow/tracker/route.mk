include flow/tracker/config.mk

# From the clock tree on, repair sees the slow and the fast corner together, and the register file's
# typical-only view stands in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold is repaired 10 ps past zero, because the partition's hold reads 4 to 6 ps worse in flat timing
# than alone.
export HOLD_SLACK_MARGIN = 10

# Repair aims 20% inside the slew and capacitance limits, because the scan enable tree's slew at
# sign-off came out 9% over after repair on global route parasitics.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
