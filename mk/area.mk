# ============================================================================
# area.mk  Hold-buffer, SLVT, utilization and channel checks
# ============================================================================

MEASURE_DIR    := $(BUILD)/measure
AREA_DIR       := $(BUILD)/area
AREA_CHECK     := python3 scripts/measure_area.py

# Layouts under check
AREA_STAGE     ?= final
AREA_DEF_HOST  ?= $(BUILD)/pnr/mhfe_host/$(AREA_STAGE).def
AREA_DEF_TOP   ?= $(BUILD)/pnr/mhfe_top/$(AREA_STAGE).def

MEASURE_TARGETS += measure-area-host measure-area-top

.PHONY: measure-area-host measure-area-top measure-area-cases

# Area checks
# Each writes its figures whether it passes or not, and fails on a missing
# or unreadable layout
measure-area-host:
	$(AREA_CHECK) --level host --def $(AREA_DEF_HOST) --out $(MEASURE_DIR)

measure-area-top:
	$(AREA_CHECK) --level top --def $(AREA_DEF_TOP) --out $(MEASURE_DIR)

# Hold-buffer figures for hand-off
# A figure over its limit still leaves the file, which the report shows as
# missed, and a check that writes no file stops the hand-off.
$(MEASURE_DIR)/hold_buffers_mhfe_host.txt: $(AREA_DEF_HOST) scripts/measure_area.py
	@rm -f $@
	$(AREA_CHECK) --level host --check hold_buffers --def $(AREA_DEF_HOST) --out $(MEASURE_DIR) || test -f $@

$(MEASURE_DIR)/hold_buffers_mhfe_top.txt: $(AREA_DEF_TOP) scripts/measure_area.py
	@rm -f $@
	$(AREA_CHECK) --level top --check hold_buffers --def $(AREA_DEF_TOP) --out $(MEASURE_DIR) || test -f $@

# Failing cases
# Every case must fail, and its figures file must hold the expected line
AREA_CASES := tests/cases/area_cases.txt

measure-area-cases:
	@mkdir -p $(AREA_DIR)/cases
	@sed -e '/^#/d' -e '/^ *$$/d' $(AREA_CASES) > $(AREA_DIR)/cases/list.txt
	@failed=0; \
	while IFS='|' read -r name level check layout options expected; do \
	  name=$$(echo $$name); level=$$(echo $$level); check=$$(echo $$check); layout=$$(echo $$layout); \
	  expected=$$(echo "$$expected" | sed -e 's/^ *//' -e 's/ *$$//'); \
	  design=mhfe_$$level; \
	  out=$(AREA_DIR)/cases/$$name; rm -rf $$out; \
	  if $(AREA_CHECK) --level $$level --check $$check --def tests/cases/$$layout $$options --out $$out \
	       > $(AREA_DIR)/cases/$$name.log 2>&1; then \
	    echo "FAIL  $$name: the check passed"; failed=1; \
	  elif ! grep -qF -- "$$expected" $$out/$${check}_$$design.txt; then \
	    echo "FAIL  $$name: no line '$$expected' in $$out/$${check}_$$design.txt"; failed=1; \
	  else \
	    echo "fails as expected  $$name: $$(grep -F -- "$$expected" $$out/$${check}_$$design.txt | head -1)"; \
	  fi; \
	done < $(AREA_DIR)/cases/list.txt; \
	exit $$failed
