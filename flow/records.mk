# Tables of the run records

IDLE_TABLE_REPORTS ?= build/power/reports
IDLE_TABLE_NAME ?= build
IDLE_TABLE_SIGNOFF_MW ?=
IDLE_TABLE_BAD := tests/cases/bad_idle_report/power_idle.rpt

.PHONY: idle-table idle-table-bad

# Print the idle and gaps table from the reports of make idle-power
idle-table:
	@python3 scripts/idle_table.py --column $(IDLE_TABLE_NAME)=$(IDLE_TABLE_REPORTS) \
	  $(addprefix --signoff-mw ,$(IDLE_TABLE_SIGNOFF_MW))

# Show that a report with a broken field is refused
# The case holds only the idle report, so the generator must stop on its field before it asks for the others.
idle-table-bad:
	@echo "== idle table: the top clock tree field of $(IDLE_TABLE_BAD) is broken and must be refused"
	@output=$$(python3 scripts/idle_table.py $(IDLE_TABLE_BAD) 2>&1); status=$$?; \
	echo "$$output" | grep FAIL; \
	if [[ $$status -eq 1 ]] && echo "$$output" | grep -q "field 'top clock tree' cannot be parsed"; then \
	  echo "== idle table: the bad report was refused, as it must be"; \
	else \
	  echo "== idle table: FAILED, the bad report ended with status $$status"; exit 1; \
	fi

# Show that a record whose earlier column holds a broken figure is refused
RELEASE_TABLE_BAD := tests/cases/bad_release_record

.PHONY: release-table-bad

release-table-bad:
	@echo "== release table: the earlier record's power figure in $(RELEASE_TABLE_BAD) is broken and must be refused"
	@output=$$(python3 scripts/release_table.py --record $(RELEASE_TABLE_BAD)/record.rst --before before \
	  --after after --level tarpon_tile=$(RELEASE_TABLE_BAD)/report.json 2>&1); status=$$?; \
	echo "$$output" | grep FAIL; \
	if [[ $$status -eq 1 ]] && echo "$$output" | grep -q "row 'power at the workload (mW)' holds no figure"; then \
	  echo "== release table: the broken record was refused, as it must be"; \
	else \
	  echo "== release table: FAILED, the broken record ended with status $$status"; exit 1; \
	fi
