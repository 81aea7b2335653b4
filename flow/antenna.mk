# Stricter antenna check of the ECO'd top

# Compare another GDS, such as the base's, with ECO_ANTENNA_GDS and an ECO_ANTENNA_OUT of its own
ECO_ANTENNA_GDS ?= $(ECO_BUILD)/final.gds
ECO_ANTENNA_TOP ?= $(TOP)
ECO_ANTENNA_OUT ?= build/checks/eco_antenna$(ECO_PART)
ECO_ANTENNA_THREADS ?= 4
ECO_ANTENNA_TIMEOUT ?= 2h
ECO_ANTENNA_CATEGORIES := 31
ECO_ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: eco-antenna eco-antenna-bad

# Count the markers of each category in the report
define ECO_ANTENNA_COUNT
import sys
import klayout.rdb as rdb

report, expected, seconds = sys.argv[1], int(sys.argv[2]), sys.argv[3]
database = rdb.ReportDatabase("antenna")
try:
    database.load(report)
except Exception as error:
    print(f"== antenna: FAIL, {report} cannot be read ({error})")
    sys.exit(2)

counts = {category.rdb_id(): [category.name(), 0] for category in database.each_category()}
for item in database.each_item():
    if item.category_id() not in counts:
        print(f"== antenna: FAIL, {report} holds a marker outside the deck's categories")
        sys.exit(2)
    counts[item.category_id()][1] += 1

markers = 0
broken = 0
for name, count in counts.values():
    if count:
        print(f"-- antenna: {name} {count} markers")
        markers += count
        broken += 1

if len(counts) != expected:
    print(f"== antenna: FAIL, {len(counts)} rule categories in {report}, {expected} expected")
    sys.exit(2)
verdict = "FAIL" if markers else "PASS"
print(f"== antenna: {verdict}, {markers} markers in {broken} of {len(counts)} categories, {seconds} s ({report})")
sys.exit(1 if markers else 0)
endef
export ECO_ANTENNA_COUNT

# The kit's antenna deck takes a diode anywhere on the net as protection, so a diode that only a higher metal
# joins passes the gate below it. The copy counts a layer's ratio as unprotected until a diode is joined at
# or below that layer, and reads its helpers from the kit's folder.
eco-antenna:
	@echo "== antenna: $(ECO_ANTENNA_GDS), top cell $(ECO_ANTENNA_TOP), the kit's deck with the stricter diode rule"
	@if [[ ! -s $(ECO_ANTENNA_GDS) ]]; then echo "== antenna: FAIL, no GDS at $(ECO_ANTENNA_GDS)"; exit 1; fi
	@mkdir -p $(ECO_ANTENNA_OUT)
	@rm -f $(ECO_ANTENNA_OUT)/antenna.lyrdb $(ECO_ANTENNA_OUT)/antenna.log $(ECO_ANTENNA_OUT)/seconds

# Write the stricter copy and confirm that every edit took
	@strict=$(ECO_ANTENNA_OUT)/antenna_strict.drc; \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|  script_dir = '$(ECO_ANTENNA_DECKS)'|" $(ECO_ANTENNA_DECKS)/antenna.drc > $$strict \
	  && grep -qF "put('has_diode', 0)" $$strict && grep -qF '{ "d" => diode, var =>' $$strict \
	  && grep -qF "area(d) > 0.16 ? 0 : area(#{var})" $$strict && grep -qF "script_dir = '$(ECO_ANTENNA_DECKS)'" $$strict \
	  || { echo "== antenna: FAIL, the kit's antenna.drc no longer takes the diode edits ($$strict)"; exit 1; }

# Run the deck, printing each rule as it starts
# KLayout ends with status 0 when it cannot save the report, so its log is read for errors as well.
	@set -o pipefail; start=$$SECONDS; \
	timeout $(ECO_ANTENNA_TIMEOUT) klayout -b -r $(ECO_ANTENNA_OUT)/antenna_strict.drc \
	  -rd input=$(abspath $(ECO_ANTENNA_GDS)) -rd topcell=$(ECO_ANTENNA_TOP) \
	  -rd report=$(abspath $(ECO_ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ECO_ANTENNA_THREADS) 2>&1 \
	  | tee $(ECO_ANTENNA_OUT)/antenna.log | sed -u -n 's/.* : Executing \(rule \)\{0,1\}/-- antenna: running /p'; \
	status=$$?; seconds=$$((SECONDS - start)); echo $$seconds > $(ECO_ANTENNA_OUT)/seconds; \
	if [[ $$status -ne 0 ]]; then \
	  echo "== antenna: FAIL, the deck ended with status $$status after $$seconds s ($(ECO_ANTENNA_OUT)/antenna.log)"; \
	  exit 1; \
	fi; \
	if grep -q '^ERROR' $(ECO_ANTENNA_OUT)/antenna.log; then \
	  echo "== antenna: FAIL, the deck reported an error after $$seconds s ($(ECO_ANTENNA_OUT)/antenna.log)"; \
	  exit 1; \
	fi
	@if [[ ! -s $(ECO_ANTENNA_OUT)/antenna.lyrdb ]]; then \
	  echo "== antenna: FAIL, no report at $(ECO_ANTENNA_OUT)/antenna.lyrdb"; exit 1; fi

# Count the markers
	@set -o pipefail; $(or $(PYTHON_EXE),python3) -c "$$ECO_ANTENNA_COUNT" $(ECO_ANTENNA_OUT)/antenna.lyrdb \
	  $(ECO_ANTENNA_CATEGORIES) $$(cat $(ECO_ANTENNA_OUT)/seconds) | tee $(ECO_ANTENNA_OUT)/summary.txt

# One gate with a 1 mm Metal1 line on its poly and no diode, far over the kit's ratio of 200
define ECO_ANTENNA_LINE
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("line")
shapes = (
    ((1, 0), (0.0, 0.0, 2.0, 1.0)),
    ((5, 0), (0.9, -0.3, 1.1, 1.5)),
    ((5, 0), (0.8, 1.5, 1.2, 1.9)),
    ((6, 0), (0.92, 1.62, 1.08, 1.78)),
    ((8, 0), (0.8, 1.55, 1000.0, 1.85)),
)
for (layer, datatype), box in shapes:
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
layout.write(sys.argv[1])
endef
export ECO_ANTENNA_LINE

ECO_ANTENNA_BAD := build/checks/eco_antenna_bad

# Show that a missing GDS and an unprotected gate both fail
eco-antenna-bad:
	@mkdir -p $(ECO_ANTENNA_BAD)
	@echo "== antenna: a missing GDS must fail"
	@$(MAKE) --no-print-directory eco-antenna ECO_ANTENNA_GDS=$(ECO_ANTENNA_BAD)/missing.gds \
	  ECO_ANTENNA_OUT=$(ECO_ANTENNA_BAD)/missing > $(ECO_ANTENNA_BAD)/missing.log 2>&1; status=$$?; \
	grep FAIL $(ECO_ANTENNA_BAD)/missing.log; \
	if [[ $$status -ne 0 ]] && grep -q "FAIL, no GDS at" $(ECO_ANTENNA_BAD)/missing.log; then \
	  echo "== antenna: the missing GDS failed, as it must"; \
	else \
	  echo "== antenna: FAILED, the missing GDS ended with status $$status"; exit 1; \
	fi

	@echo "== antenna: a gate under 1 mm of Metal1 without a diode must fail"
	@$(or $(PYTHON_EXE),python3) -c "$$ECO_ANTENNA_LINE" $(ECO_ANTENNA_BAD)/line.gds
	@$(MAKE) --no-print-directory eco-antenna ECO_ANTENNA_GDS=$(ECO_ANTENNA_BAD)/line.gds ECO_ANTENNA_TOP=line \
	  ECO_ANTENNA_OUT=$(ECO_ANTENNA_BAD)/line > $(ECO_ANTENNA_BAD)/line.log 2>&1; status=$$?; \
	grep -e "-- antenna: Ant" -e FAIL $(ECO_ANTENNA_BAD)/line.log; \
	if [[ $$status -ne 0 ]] && grep -q -- "-- antenna: Ant.b_Metal1 1 markers" $(ECO_ANTENNA_BAD)/line.log \
	  && grep -q "== antenna: FAIL, .* markers in" $(ECO_ANTENNA_BAD)/line.log; then \
	  echo "== antenna: the unprotected gate failed, as it must"; \
	else \
	  echo "== antenna: FAILED, the unprotected gate ended with status $$status"; exit 1; \
	fi
