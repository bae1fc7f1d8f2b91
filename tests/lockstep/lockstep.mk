# RTL beside release 1.3's on the bench's twelve runs, every output compared at every cycle: the 1.25 GHz grade's
# at 800 ps, and release 1.5's at 851 ps
.PHONY: grade-lockstep grade-lockstep-fails
grade-lockstep: $(GRADE_DESIGN) $(GRADE_RTL)
	LOCKSTEP_DESIGN=$(GRADE_DESIGN) tests/lockstep/run

# a copy of rtl/ with pcs_valid and pcs_symbol one core cycle late must fail on the comparison, not the bench
grade-lockstep-fails:
	rm -rf build/lockstep_fails
	python3 tests/cases/lockstep_latency.py rtl build/lockstep_fails/rtl
	LOCKSTEP_BUILD=build/lockstep_fails/run \
	  LOCKSTEP_FILES="$$(python3 -c 'import json; print(" ".join("build/lockstep_fails/" + name for name in json.load(open("design.json"))["files"]))')" \
	  tests/lockstep/run > build/lockstep_fails/run.log 2>&1; \
	  status=$$?; cat build/lockstep_fails/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL .*LOCKSTEP FAIL pcs_" build/lockstep_fails/run.log; then \
	    echo "PASS the late pcs port fails the lockstep comparison"; \
	  else \
	    echo "FAIL the late pcs port was not caught by the lockstep comparison (exit $$status)"; exit 1; \
	  fi

# release 1.5's RTL beside release 1.3's at 851 ps, and a late copy of the 1.5 RTL that must fail the comparison
.PHONY: lp15-lockstep lp15-lockstep-fails
lp15-lockstep: $(LP15_DESIGN) $(LP15_RTL)
	LOCKSTEP_DESIGN=$(LP15_DESIGN) LOCKSTEP_BUILD=build/lockstep_lp15 LOCKSTEP_PERIOD_NS=0.851 tests/lockstep/run

lp15-lockstep-fails: $(LP15_RTL)
	rm -rf build/lockstep_lp15_fails
	python3 tests/cases/lockstep_latency.py $(LP15_DIR)/rtl build/lockstep_lp15_fails/rtl
	LOCKSTEP_BUILD=build/lockstep_lp15_fails/run LOCKSTEP_PERIOD_NS=0.851 \
	  LOCKSTEP_FILES="$(patsubst $(LP15_DIR)/%,build/lockstep_lp15_fails/%,$(LP15_RTL))" \
	  tests/lockstep/run > build/lockstep_lp15_fails/run.log 2>&1; \
	  status=$$?; cat build/lockstep_lp15_fails/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL .*LOCKSTEP FAIL pcs_" build/lockstep_lp15_fails/run.log; then \
	    echo "PASS the late pcs port of the 1.5 RTL fails the lockstep comparison"; \
	  else \
	    echo "FAIL the late pcs port of the 1.5 RTL was not caught by the lockstep comparison (exit $$status)"; exit 1; \
	  fi
