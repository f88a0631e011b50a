# Two-port bank wrapper against its read-port-only wiring of releases 1.0 and 1.1, included by the top Makefile

SRAM_WRAPPER_BUILD = build/sram_wrapper
SRAM_WRAPPER_WORK ?= $(SRAM_WRAPPER_BUILD)/run
SRAM_WRAPPER_OLD ?= $(SRAM_WRAPPER_BUILD)/read_port_wiring/rtl/sram_2p_512x16.sv
SRAM_WRAPPER_NEW ?= rtl/sram_2p_512x16.sv

# The kit's macro and its behavioral core, four-state
SRAM_WRAPPER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_WRAPPER_MODELS = $(SRAM_WRAPPER_KIT)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(SRAM_WRAPPER_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# rename_wrapper SOURCE SUFFIX: the wrapper under a name of its own in the work folder
rename_wrapper = sed 's/^module sram_2p_512x16 (/module sram_2p_512x16_$(2) (/' $(1) > $(SRAM_WRAPPER_WORK)/$(2).sv && \
	grep -q '^module sram_2p_512x16_$(2) (' $(SRAM_WRAPPER_WORK)/$(2).sv

.PHONY: sram-wrapper sram-wrapper-fails

# The earlier wiring, from a patch on a copy of the wrapper
$(SRAM_WRAPPER_BUILD)/read_port_wiring/rtl/sram_2p_512x16.sv: rtl/sram_2p_512x16.sv tests/sram_wrapper/read_port_wiring.patch
	rm -rf $(SRAM_WRAPPER_BUILD)/read_port_wiring
	mkdir -p $(SRAM_WRAPPER_BUILD)/read_port_wiring/rtl
	cp rtl/sram_2p_512x16.sv $(SRAM_WRAPPER_BUILD)/read_port_wiring/rtl/
	patch -s -p1 -d $(SRAM_WRAPPER_BUILD)/read_port_wiring < tests/sram_wrapper/read_port_wiring.patch

sram-wrapper: $(SRAM_WRAPPER_BUILD)/read_port_wiring/rtl/sram_2p_512x16.sv
	@mkdir -p $(SRAM_WRAPPER_WORK)
	@$(call rename_wrapper,$(SRAM_WRAPPER_OLD),old) || { echo "sram wrapper: no wrapper in $(SRAM_WRAPPER_OLD)"; exit 1; }
	@$(call rename_wrapper,$(SRAM_WRAPPER_NEW),new) || { echo "sram wrapper: no wrapper in $(SRAM_WRAPPER_NEW)"; exit 1; }
	timeout 300 $(call simulate4,$(SRAM_WRAPPER_WORK),sram_wrapper_tb,$(SRAM_WRAPPER_WORK)/old.sv \
		$(SRAM_WRAPPER_WORK)/new.sv $(SRAM_WRAPPER_MODELS) tests/sram_wrapper/sram_wrapper_tb.sv) \
		> $(SRAM_WRAPPER_WORK)/run.log 2>&1; \
		status=$$?; grep -E 'sram wrapper: ' $(SRAM_WRAPPER_WORK)/run.log | tail -12; exit $$status

# The same bench with the wrapper spoiled, each of which must fail with the misses named: A_MEN tied high
# writes in every cycle, A_WEN tied low never writes, and A_REN tied high reads into port A's unused DOUT.
SRAM_WRAPPER_SPOILS := men_high:memory wen_low:B_DOUT ren_high:A_DOUT

sram-wrapper-fails: $(SRAM_WRAPPER_BUILD)/read_port_wiring/rtl/sram_2p_512x16.sv
	@rm -rf $(SRAM_WRAPPER_BUILD)/fails
	@for pair in $(SRAM_WRAPPER_SPOILS); do \
		spoil=$${pair%%:*}; copy=$(SRAM_WRAPPER_BUILD)/fails/$$spoil; mkdir -p $$copy; \
		case $$spoil in \
			men_high) pattern='s/\.A_MEN *(write_enable)/.A_MEN (1'"'"'b1)/' ;; \
			wen_low) pattern='s/\.A_WEN *(port_on)/.A_WEN (1'"'"'b0)/' ;; \
			ren_high) pattern='s/\.A_REN *(1'"'"'b0)/.A_REN (1'"'"'b1)/' ;; \
		esac; \
		sed "$$pattern" $(SRAM_WRAPPER_NEW) > $$copy/sram_2p_512x16.sv; \
		if cmp -s $(SRAM_WRAPPER_NEW) $$copy/sram_2p_512x16.sv; then echo "sram wrapper: $$spoil changed nothing"; exit 1; fi; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory sram-wrapper \
			SRAM_WRAPPER_NEW=$$copy/sram_2p_512x16.sv SRAM_WRAPPER_WORK=$$copy/run > $$copy/check.log 2>&1; then \
			echo "sram wrapper: $$spoil passed the bench"; exit 1; \
		fi; \
	done
	@for pair in $(SRAM_WRAPPER_SPOILS); do \
		spoil=$${pair%%:*}; kind=$${pair#*:}; \
		line=$$(grep -E '^sram wrapper: (PASS|FAIL),' $(SRAM_WRAPPER_BUILD)/fails/$$spoil/check.log); \
		echo "$$spoil ($$kind): $$line"; \
		echo "$$line" | grep -q -E "^sram wrapper: FAIL,.*[:,] $$kind [1-9]" \
			|| { echo "sram wrapper: $$spoil shows no $$kind misses"; exit 1; }; \
	done
	@echo "sram wrapper: every spoiled wiring failed on its own check"
