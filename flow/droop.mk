# SUPPLY DROOP
# Lumped droop of the block on the measured current profiles at the typical corner. The profiles come from
# make power-classes, so a missing one stops the target after the self-test.
DROOP_PROFILES ?= $(foreach revision,base eco fix-base fix-eco,build/power/profile_$(revision).csv)
DROOP_OUT ?= build/power/droop

.PHONY: droop droop-self-test
droop-self-test:
	rm -rf $(DROOP_OUT)/self_test && mkdir -p $(DROOP_OUT)
	python3 scripts/droop.py self-test --out $(DROOP_OUT)/self_test

droop: droop-self-test
	@for profile in $(DROOP_PROFILES); do \
	  test -f $$profile || { echo "droop: no current profile $$profile (make power-classes)"; exit 1; }; \
	done
	python3 scripts/droop.py sweep $(DROOP_PROFILES) --out $(DROOP_OUT) --jobs 4
