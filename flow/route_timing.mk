# Timing of a routed database on the flow's extraction: setup at SS and hold
# at FF, each in a session of its own so that the corners' delays stay apart.
# Any slack under zero fails the target. The last line names the outcome (met,
# negative or failed), which the step runners match against signoff/pending.
# $(call route_timing,results_dir,db,sdc,slow_libs,fast_libs,out_dir)
route_timing = mkdir -p $(6) && cd $(1) && \
	SCAN_EN_FREE=1 DB_IN=$(2) TIMING_SDC=$(3) TIMING_LIBS='$(4)' TIMING_CHECK=setup TIMING_CORNER=SS \
		SPEF_OUT=$(6)/ss.spef $(call pnr_script,$(ROOT)/flow/common/route_timing.tcl) > $(6)/setup_ss.log 2>&1; \
	SCAN_EN_FREE=1 DB_IN=$(2) TIMING_SDC=$(3) TIMING_LIBS='$(5)' TIMING_CHECK=hold TIMING_CORNER=FF \
		SPEF_OUT=$(6)/ff.spef $(call pnr_script,$(ROOT)/flow/common/route_timing.tcl) > $(6)/hold_ff.log 2>&1; \
	met=0; timed=0; \
	for log in $(6)/setup_ss.log $(6)/hold_ff.log; do \
		if grep -q '^route timing: ' $$log; then sed -n '/^route timing: /,$$p' $$log; else tail -n 20 $$log; fi; \
		if grep -qx 'slack met' $$log; then met=$$((met + 1)); fi; \
		if grep -qx 'slack met\|slack negative' $$log; then timed=$$((timed + 1)); fi; \
	done; \
	grep -h '^route timing: ' $(6)/setup_ss.log $(6)/hold_ff.log; \
	if [ $$met -eq 2 ]; then echo 'outcome: met'; \
	elif [ $$timed -eq 2 ]; then echo 'outcome: negative'; exit 1; \
	else echo 'outcome: failed'; exit 1; fi
