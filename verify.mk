# Verification and sign-off targets

SIGNOFF_CONFIG := signoff/viu.toml
SIGNOFF_OUT := build/signoff

.PHONY: model-test cases cases-check function stack-commit status-window early ci signoff

# Run the reference model's unit tests
model-test:
	python3 -m unittest discover -s model -v

# Regenerate the bench cases from the model
cases:
	python3 model/gen_cases.py

# Hold the committed bench cases to the model
cases-check:
	python3 model/gen_cases.py --check

# Run the bench, coverage and mutants through sign-off
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Commit four stacked copies by broadcast in an RTL simulation
stack-commit:
	@mkdir -p build/checks
	set -o pipefail; STACK_COMMIT_WORK=build/checks/stack_commit checks/stack_commit.sh 2>&1 \
	  | tee build/checks/stack_commit.log

# Sweep the status copy window and hold the testbench's status_reset schedule to it
status-window:
	@mkdir -p build/checks
	set -o pipefail; python3 checks/status_window.py --work build/checks/status_window 2>&1 \
	  | tee build/checks/status_window.log

# Check constraints and taps on the placed database
early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# Run everything that continuous integration runs
ci: model-test cases-check fourstate stack-commit status-window function ci-flow early check-floorplan
