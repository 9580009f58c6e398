# the project's own checks that need only Python

CHECKS_DIR ?= build/checks
LEVELS_DEF_STAGE ?= final

# cells, threshold flavours and utilization of every routed level, and of the whole assembler
check-levels:
	@mkdir -p $(CHECKS_DIR)/levels
	python3 scripts/check_levels.py $(foreach level,gsoa_slice gsoa_merge gsoa,--level $(level)=$(PNR_DIR)/$(level)/$(LEVELS_DEF_STAGE).def) \
		--lef $(PNR_DIR)/abstracts/gsoa_slice.lef --lef $(PNR_DIR)/abstracts/gsoa_merge.lef | tee $(CHECKS_DIR)/levels/levels.log; \
		exit $${PIPESTATUS[0]}

# the check must refuse a partition and an assembler with too many SLVT cells
check-bad-levels:
	@mkdir -p $(CHECKS_DIR)/bad
	@if python3 scripts/check_levels.py --level levels_part=tests/cases/checks_bad/levels_part.def \
		--level levels_top=tests/cases/checks_bad/levels_top.def --lef tests/cases/checks_bad/levels_part.lef \
		> $(CHECKS_DIR)/bad/levels.log 2>&1; then cat $(CHECKS_DIR)/bad/levels.log; echo "check_levels passed too many SLVT cells"; exit 1; fi
	@for expected in slvt/levels_part slvt/total; do grep -q "^FAIL $$expected:" $(CHECKS_DIR)/bad/levels.log \
		|| { cat $(CHECKS_DIR)/bad/levels.log; echo "check_levels missed $$expected"; exit 1; }; done
	@grep '^FAIL' $(CHECKS_DIR)/bad/levels.log

.PHONY: check-levels check-bad-levels
