# ============================================================================
# planted.mk : planted-bug run
# ============================================================================

PYTHON        ?= python3
PLANTED_JOBS  ?= 4
PLANTED_LIMIT ?= 600

.PHONY: planted planted-show

planted:
	$(PYTHON) scripts/plant_bugs.py run --jobs $(PLANTED_JOBS) --limit $(PLANTED_LIMIT)

planted-show:
	$(PYTHON) scripts/plant_bugs.py show
