# whole rebuild to GDS, sign-off of both levels, and the project's own checks
# Takes hours, so it runs outside CI. Every step runs even after a failure, and the target fails at the end
# if any step failed; build/signoff_steps.txt lists them.
SIGNOFF_STEPS := $(BUILD_DIR)/signoff_steps.txt
SIGNOFF_JOBS ?= 8
SIGNOFF_STEP = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step > $(BUILD_DIR)/logs_signoff/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_STEPS)

SIGNOFF_ORDER := slice-final slice-views top-final top-picture signoff-slice signoff-top \
  checks-slice checks-top checks-ir checks-flat sim-scan-slice sim-scan-top sim-xcheck sim-power checks-power checks-bad

.PHONY: signoff signoff-slice signoff-top
signoff:
	@mkdir -p $(BUILD_DIR)/logs_signoff
	@rm -f $(SIGNOFF_STEPS)
	@for step in $(SIGNOFF_ORDER); do $(SIGNOFF_STEP); done
	@! grep -q '^FAIL' $(SIGNOFF_STEPS)

# the top's check 'levels' reads the slice's report from its default folder, build/signoff/zrb_slice
signoff-slice:
	signoff run signoff/zrb_slice.toml -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/zrb_top.toml -j $(SIGNOFF_JOBS)
