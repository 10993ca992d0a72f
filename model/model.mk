.PHONY: model

# the bit-accurate part of the null test fails here when the solver or partition model is missing
model:
	mkdir -p build/model
	NSB_REQUIRE_BIT_ACCURATE=1 python3 -m model.tests.run > build/model/tests.log 2>&1; status=$$?; cat build/model/tests.log; exit $$status
