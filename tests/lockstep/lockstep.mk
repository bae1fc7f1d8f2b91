# the 1.25 GHz grade's RTL beside release 1.3's on the bench's twelve runs, every output compared at every cycle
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
