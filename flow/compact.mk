# the compact layout, for the 1,880 um square slot, in build folders of its own
FLOW_BUILD ?= build/flow_compact
VIEWS_DIR ?= build/views_compact
COMMITTED_VIEWS_DIR ?= views/compact
VIEWS_COMMIT_TARGET ?= views-commit LAYOUT_VARIANT=compact

# signed off at the main grade alone, so it is laid out at the main grade's constraints
SPEED_GRADE ?= main

# own checks: folders, and the pin order of release 1.1 with new positions
CHECK_BUILD ?= build/checks_compact
PIN_CHECK_ARGS ?= --order
PIN_BAD_OFFSET ?= 8.28
PIN_BAD_FAULT ?= FAIL pin order east
POWER_DIR ?= build/power_compact
POWER_SIGNOFF ?= build/signoff/dedx_trigger_compact
