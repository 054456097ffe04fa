# Murphi models of the lane partition's replay and ordering rules

BUILD := ../../build/murphi
MODELS := lds_message lds_pipeline
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 8
TIME_LIMIT := 300

# The pipeline's idle cycle leaves an empty lane unchanged, which is not a
# deadlock, so the pipeline model checks progress with its own properties.
DEADLOCK_lds_message := stuck
DEADLOCK_lds_pipeline := off

# model, flaw number and the error its variant must report
define FLAWS
lds_message 2 a return is owed after everything drained
lds_message 3 beat leaves E1 before its busiest bank is done
lds_message 5 return with the wrong ret_mask
lds_message 6 req_ready low after everything drained
lds_message 7 pass data of another beat inside a merge
lds_message 8 load returns before an active lane was served
lds_pipeline 1 req_ready fell without a beat that holds it
lds_pipeline 2 return missing at its fixed latency
lds_pipeline 3 beat leaves E1 before its busiest bank is done
lds_pipeline 4 beat in E0 waits behind another beat
lds_pipeline 5 return with the wrong ret_mask
lds_pipeline 6 req_ready stays low
lds_pipeline 7 load returns data other than the sequential value
lds_pipeline 8 load returns before an active lane was served
lds_pipeline 9 req_ready fell for a conflict-free beat
lds_pipeline 10 beat in E0 waits behind another beat
endef
export FLAWS

.PHONY: all model flaws clean
.SECONDARY:
all model: $(MODELS:%=$(BUILD)/%.pass) $(BUILD)/flaws.pass

$(BUILD)/.rumur:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(BUILD)
	rumur --version > $@

$(BUILD)/%.c: %.m $(BUILD)/.rumur
	rumur --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model passes when the verifier finds no error within the time limit
$(BUILD)/%.pass: $(BUILD)/%
	@echo "checking $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v "^	 thread" $(BUILD)/$*.log | tail -60; \
	  echo "$* failed (exit status $$status), see $(BUILD)/$*.log"; \
	  exit 1; \
	fi
	@grep "states, .* rules fired in" $(BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"
	@touch $@

# Every flawed variant must fail with its own error. One thread keeps the
# search breadth first, so each variant reports its shortest trace.
flaws: $(BUILD)/flaws.pass
$(BUILD)/flaws.pass: $(MODELS:%=%.m) $(BUILD)/.rumur
	@echo "$$FLAWS" | while read model flaw message; do \
	  variant=$(BUILD)/$${model}_flaw$$flaw; \
	  sed "s/^  FLAW: 0;$$/  FLAW: $$flaw;/" $$model.m > $$variant.m; \
	  grep -q "^  FLAW: $$flaw;$$" $$variant.m || { echo "$$model has no FLAW constant"; exit 1; }; \
	  case $$model in lds_message) deadlock=$(DEADLOCK_lds_message);; *) deadlock=$(DEADLOCK_lds_pipeline);; esac; \
	  rumur --threads 1 --deadlock-detection $$deadlock --output $$variant.c $$variant.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q -F "$$message" $$variant.log; then \
	    echo "$$model flaw $$flaw: expected \"$$message\" (exit status $$status), see $$variant.log"; \
	    exit 1; \
	  fi; \
	  echo "$$model flaw $$flaw: $$message"; \
	done
	@touch $@

clean:
	rm -rf $(BUILD)
