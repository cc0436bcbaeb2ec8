# the 900 MHz grade (release 1.2)
# Any target with -900 appended is made in the grade's own build folder with
# GRADE=900: make final-partition-900, final-top-900, checks-final-900.
GRADE_BUILD := $(BUILD)/grade_900
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=900 BUILD=$(GRADE_BUILD) \
	PARTITION_RUN=$(BUILD)/signoff/binner_partition_900 TOP_RUN=$(BUILD)/signoff/binner_900

%-900:
	@$(GRADE_MAKE) $*
