# A3, B3 and C3: power recovery in place on the routed layouts of A2, B2 and C2

# Power of each level by class and kind, from the power table of its last sign-off run, with each
# cell's threshold and its setup slack in both modes. The sign-off runs come first.
POWER_SPLIT := build/power_split
POWER_SPLIT_LAYOUTS ?= a2 revb revc a3 b3 c3

.PHONY: power-split
power-split:
	@mkdir -p $(POWER_SPLIT)
	status=0; \
	for layout in $(POWER_SPLIT_LAYOUTS); do \
	  case $$layout in a2) root=build;; *) root=build/$$layout;; esac; \
	  case $$layout in revb|b3) sdc=constraints/revb;; revc|c3) sdc=constraints/revc;; *) sdc=constraints;; esac; \
	  name=$$(echo $$layout | sed 's/^a2$$/A2/; s/^revb$$/B2/; s/^revc$$/C2/; s/^a3$$/A3/; s/^b3$$/B3/; s/^c3$$/C3/'); \
	  for level in $(LEVELS); do \
	    echo "power: $$level $$name"; \
	    VT_TAGS="L SL R" BUILD_ROOT=$$root CONSTRAINT_DIR=$$sdc LEVEL=$$level SLACK_TABLE=$(POWER_SPLIT)/$$level-$$layout.tsv \
	      $(PNR_RUN) scripts/cell_slack.tcl > $(POWER_SPLIT)/$$level-$$layout.log 2>&1 || status=1; \
	    partitions=""; \
	    if [ $$level = kopje_vxp ]; then \
	      partitions="--partition-run vxp_bank=build/signoff/vxp_bank-$$layout --partition-run vxp_keysort=build/signoff/vxp_keysort-$$layout"; \
	    fi; \
	    python3 scripts/power_split.py --level $$level --layout $$name --run build/signoff/$$level-$$layout \
	      --slack $(POWER_SPLIT)/$$level-$$layout.tsv $$partitions --out $(POWER_SPLIT)/$$level-$$layout.json || status=1; \
	  done; \
	done; \
	exit $$status
