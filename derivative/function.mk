# ==============================================================================
# function.mk  Function checks of the derivative sirtaki_rpn_b4 and of its
#              hardened spectrum engine rpn_fft
# ==============================================================================
# The derivative is the released RTL with SIRTAKI_RPN_B4 defined, which sets
# BUTTERFLIES = 4 at the top and places rpn_fft at its own default of four
# units. Its bench cases are tests/cases/b4/, written by
# model/gen_cases.py --butterflies 4 (tests/cases/b4/README.rst). The engine
# is tested where it stands, by the top-level bench at dut.u_fft
# (designs/rpn_fft.json). Included from the Makefile, after tools/tools.mk.

B4_CONFIG        := signoff/sirtaki_rpn_b4.toml
FFT_CONFIG       := signoff/rpn_fft.toml
B4_CHECK_THREADS := 4
B4_CASES         := tests/cases/b4

# The project's own benches read an RTL folder. The derivative's holds a
# link to every RTL file and a file that defines SIRTAKI_RPN_B4, which sorts
# ahead of sirtaki_rpn.sv, as the sign-off bench's defines do. Its name
# keeps the benches' build folders (build/tests/NAME/rtl_b4) apart from the
# base's.
B4_RTL           := build/b4/function/rtl_b4

.PHONY: b4-rtl b4-function b4-coverage b4-mutants b4-unit-tests b4-fault-tests b4-trace b4-xprop \
        fft-coverage fft-mutants

b4-rtl:
	rm -rf $(B4_RTL)
	mkdir -p $(B4_RTL)
	for file in $(RTL); do ln -s $(CURDIR)/$$file $(B4_RTL)/; done
	printf '%s\n' '// Derivative sirtaki_rpn_b4: four butterfly units (function.mk)' \
	    '`define SIRTAKI_RPN_B4' > $(B4_RTL)/rpn_b4_define.sv

# ==============================================================================
# Derivative: sign-off function checks
# ==============================================================================
b4-function:
	signoff run $(B4_CONFIG) -j $(B4_CHECK_THREADS) --only lock,design,bench --out build/signoff/b4_bench

b4-coverage:
	signoff run $(B4_CONFIG) -j $(B4_CHECK_THREADS) --only coverage --out build/signoff/b4_coverage

b4-mutants:
	signoff run $(B4_CONFIG) -j $(B4_CHECK_THREADS) --only mutants --out build/signoff/b4_mutants

# The hardened engine, mutated and covered in its own RTL, judged by the
# top-level bench and the extra benches of its configuration. Its bench
# builds only once designs/rpn_fft.json lists the rest of the RTL without
# the engine's own files, and the configuration names the other two SRAM
# macros that the rest of the RTL holds.
fft-coverage:
	signoff run $(FFT_CONFIG) -j $(B4_CHECK_THREADS) --only coverage --out build/signoff/fft_coverage

fft-mutants:
	signoff run $(FFT_CONFIG) -j $(B4_CHECK_THREADS) --only mutants --out build/signoff/fft_mutants

# ==============================================================================
# Derivative: the project's own checks
# ==============================================================================
# The cases current with the model and still doing what each is for, the
# engine's unit bench at four units with its schedule monitor, the faulty
# engine copies that the monitor must catch, the early-record bench of the
# top level on the RTL and on a fault, and the exhaustive schedule check
# with the faults that its B = 4 checks must catch
b4-unit-tests:
	mkdir -p build/b4/function
	$(PYTHON) model/check_model.py --butterflies 4
	tests/fft/early_record.sh
	$(PYTHON) model/check_fft_schedule.py
	for fault in count pair stage1; do \
	    ! $(PYTHON) model/check_fft_schedule.py --inject $$fault > build/b4/function/schedule_$$fault.log \
	        || { echo "check_fft_schedule.py passed with fault $$fault"; exit 1; }; \
	    grep -q "^FAIL B=4" build/b4/function/schedule_$$fault.log || exit 1; \
	    echo "check_fft_schedule.py --inject $$fault: $$(grep -m 1 '^FAIL B=4' build/b4/function/schedule_$$fault.log)"; \
	done

# The engine's unit bench at four units with its schedule monitor, and the
# faulty engine copies that the monitor must catch, then one faulty copy
# with assertions on, which the crossbar's own bank assertion must stop once
# a reset has armed it. The unit bench at every B also runs in unit-tests;
# the ten fault builds are kept out of CI for their memory and time.
b4-fault-tests:
	tests/fft/run.sh 4
	tests/fft/inject.sh
	tests/fft/assert_armed.sh

# Every loop register of both lanes on every cycle of the derivative's
# sustained workload (decimation 2)
b4-trace: b4-rtl
	$(PYTHON) tests/trace/gen_trace.py --butterflies 4 --check
	tests/trace/run.sh $(B4_CASES)/trace_workload.hex $(B4_RTL) $(B4_CASES)

# Known control outputs after every reset, from all-X, at four units
b4-xprop: b4-rtl
	$(XPROP) $(B4_RTL)
