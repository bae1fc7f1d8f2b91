# release 1.5's register-file clock gates on every run of the bench, with the duty table of the workload
.PHONY: lp15-gating lp15-gating-fails
lp15-gating: $(LP15_RTL) $(LP15_DESIGN)
	test -n "$(LP15_RTL)"
	SIM_RUN='$(SIM_RUN)' GATING_DESIGN=$(LP15_DESIGN) tests/gating/run

# One copy of the 1.5 RTL with a gate stuck open and one with a gate stuck closed, each in one decoder,
# must fail on that gate alone and for that reason.
GATING_FAULTS = open:survivors:read:5 closed:reverse:write:2
lp15-gating-fails: lp15-gating
	rm -rf build/gating_fails
	status=0; \
	for fault in $(GATING_FAULTS); do \
	  IFS=: read -r stuck file port decoder <<< "$$fault"; \
	  folder=build/gating_fails/$$stuck; \
	  gate=g_column[$$decoder].u_decoder.$$file.$${port}_gate; \
	  python3 tests/cases/gating_damage.py $(LP15_DIR)/rtl $$folder/rtl $$file $$port $$stuck $$decoder || exit 1; \
	  SIM_RUN='$(SIM_RUN)' GATING_DESIGN=$(LP15_DESIGN) GATING_RTL=$$folder/rtl GATING_BUILD=$$folder/run \
	    tests/gating/run > $$folder/run.log 2>&1; \
	  run_status=$$?; \
	  grep -E "^(PASS|FAIL) |GATING FAIL|passed, " $$folder/run.log; \
	  runs=$$(grep -c -E "^(PASS|FAIL) test=" $$folder/run.log); \
	  grep -E "^test=[^:]*: GATING FAIL " $$folder/run.log > $$folder/gates.txt; \
	  named=$$(grep -F "GATING FAIL $$gate: " $$folder/gates.txt | grep -c -F "(stuck $$stuck)"); \
	  others=$$(grep -c -v -F "GATING FAIL $$gate: " $$folder/gates.txt); \
	  if [ $$run_status -ne 0 ] && [ $$runs -gt 0 ] && [ $$named -eq $$runs ] && [ $$others -eq 0 ]; then \
	    echo "PASS $$gate stuck $$stuck fails the gating check in $$named of $$runs runs, no other gate fails"; \
	  else \
	    echo "FAIL $$gate stuck $$stuck: exit $$run_status, named in $$named of $$runs runs, $$others other gates fail"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
