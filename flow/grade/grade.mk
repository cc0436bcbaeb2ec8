# the 900 MHz grade (release 1.2)
# Any target with -900 appended is made in the grade's own build folder with
# GRADE=900: make final-partition-900, final-top-900, checks-final-900.
GRADE_BUILD := $(BUILD)/grade_900
# The project's own checks read the netlists of the grade's sign-off runs,
# and the four-state reset check the sources of release 1.1.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=900 BUILD=$(GRADE_BUILD) \
	PARTITION_RUN=$(BUILD)/signoff/binner_partition_900 TOP_RUN=$(BUILD)/signoff/binner_900 \
	'CHECK_RTL_FILES=$$(ECO_RTL_FILES)'

%-900:
	@$(GRADE_MAKE) $*
