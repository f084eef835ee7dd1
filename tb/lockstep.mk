# Lockstep run against the frozen RTL

LOCKSTEP_RTL ?= rtl
LOCKSTEP_COMMIT ?= 5010196
LOCKSTEP_DIR ?= build/lockstep
FAULT_DIR ?= build/faults

.PHONY: lockstep lockstep-fault

# Run every bench run with the frozen copy beside the RTL
lockstep:
	LOCKSTEP_RTL=$(LOCKSTEP_RTL) LOCKSTEP_COMMIT=$(LOCKSTEP_COMMIT) LOCKSTEP_DIR=$(LOCKSTEP_DIR) \
	  bash tb/lockstep/lockstep.sh

# Passes only when the lockstep run fails on the reordered free-slot search
lockstep-fault:
	bash tests/faults/lockstep_slot_order.sh $(FAULT_DIR)/lockstep_rtl
	! LOCKSTEP_RTL=$(FAULT_DIR)/lockstep_rtl LOCKSTEP_DIR=$(FAULT_DIR)/lockstep \
	  bash tb/lockstep/lockstep.sh
	grep -q 'LOCKSTEP FAIL cycle .* u_stripe0.u_write_queue.pick' $(FAULT_DIR)/lockstep/run.test=workload.log
