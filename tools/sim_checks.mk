# ============================================================================
# sim_checks.mk  simulator commands of the project's own checks
# ============================================================================

# Runs in the job folder, where the testbench finds its include files. Four
# states, registers from X and no specify blocks. Only exit 0 with the
# verdict line passes.
#
# $(call check_simulation,job_dir,file_list,top,options,log,verdict)
define check_simulation
	@cd $(1) && $(SIM) sim -f $(abspath $(2)) +incdir+. -nospecify --top $(3) $(4) \
	  --seed 1 --threads $(THREADS) > $(abspath $(5)) 2>&1; status=$$?; \
	  grep -v 'warning:' $(abspath $(5)) | grep '^PASS\|^FAIL\|^ERROR\|error:' | head -n 40; \
	  grep -h '^$(6)' $(abspath $(5)); \
	  grep -q '^$(6): 0 of' $(abspath $(5)) && test $$status -eq 0
endef
