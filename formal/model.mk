# Murphi protocol models, checked with rumur

MODEL_BUILD := build/formal
MODEL_NAMES := bist_ownership scheduler
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# Each model follows its own source's stamp
$(foreach name,$(MODEL_NAMES),$(eval $(MODEL_BUILD)/$(name).c: $(call stamp,model_$(name),formal/$(name).m)))

$(MODEL_BUILD)/%.c:
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ formal/$*.m

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error or an unreached cover, and timeout
# exits with 124, so either one stops make. The log is written under a
# temporary name first so that a failed run is checked again next time.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	grep -v "states explored" $@.run | tail -n 2
	mv $@.run $@
