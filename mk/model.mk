# Protocol models and reference model

MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MODEL_MESSAGES := model/murphi/rob_messages.m
MODEL_PIPE := model/murphi/rob_bank_pipe.m
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) \
	bash model/murphi/check_model.sh

.PHONY: model model-faults model-test model-tools

# install the model checker and a C compiler
model-tools:
	@command -v rumur > /dev/null || { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; }
	@command -v cc > /dev/null || { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q gcc; }

# check both models as specified
model: model-tools
	@failed=0; \
	$(MODEL_CHECK) $(MODEL_MESSAGES) rob_messages pass || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_PIPE) rob_bank_pipe pass || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_PIPE) rob_bank_pipe_progress pass HOLES=false PROGRESS=true || failed=$$((failed + 1)); \
	echo "$$((3 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# check that each seeded fault is found
model-faults: model-tools
	@failed=0; \
	$(MODEL_CHECK) $(MODEL_MESSAGES) rob_messages_fault1 "read of undefined value" VARIANT=1 || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_MESSAGES) rob_messages_fault2 "no contributor reached" VARIANT=2 || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_MESSAGES) rob_messages_fault3 "has not sent" VARIANT=3 || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_MESSAGES) rob_messages_fault4 "deadlock" VARIANT=4 || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_PIPE) rob_bank_pipe_fault1 "slot written twice" VARIANT=1 || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_PIPE) rob_bank_pipe_fault2 "result FIFO overflow" VARIANT=2 || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_PIPE) rob_bank_pipe_fault3 "no contributor reached" VARIANT=3 || failed=$$((failed + 1)); \
	$(MODEL_CHECK) $(MODEL_PIPE) rob_bank_pipe_fault4 "report without a hole" VARIANT=4 || failed=$$((failed + 1)); \
	echo "$$((8 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# reference model tests
model-test:
	@python3 -c 'import numpy, pytest' 2> /dev/null || python3 -m pip install --quiet numpy pytest
	python3 model/rob_model.py
	python3 -m pytest -q -p no:cacheprovider model/test_rob_model.py
