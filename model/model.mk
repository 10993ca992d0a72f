.PHONY: model

# the bit-accurate part of the null test fails here when the solver or partition model is missing
model:
	mkdir -p build/model
	NSB_REQUIRE_BIT_ACCURATE=1 python3 -m model.tests.run > build/model/tests.log 2>&1; status=$$?; cat build/model/tests.log; exit $$status

# the committed expected files of every case, written again by the model and compared
.PHONY: cases-check
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	@failed=0; for folder in $$(dirname $$(ls tests/cases/*/stim.hex)); do \
	  name=$$(basename $$folder); mkdir -p build/cases/$$name; \
	  cp $$folder/stim.hex $$folder/case.txt build/cases/$$name/; \
	  python3 -m model.run build/cases/$$name > build/cases/$$name.log 2>&1 || { echo "model failed on $$name"; failed=1; continue; }; \
	  for file in beams.hex reads.hex case.txt; do \
	    cmp -s $$folder/$$file build/cases/$$name/$$file || { echo "$$name/$$file differs from the model"; failed=1; }; \
	  done; \
	done; \
	test $$failed = 0 && echo "expected files of $$(ls tests/cases/*/stim.hex | wc -l) cases agree with the model"
