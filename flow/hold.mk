CHECKS_DIR ?= build/checks
ROUTE_DIR ?= build/route

# hold cells by path, on the final netlist and, where HOLD_COMPARE names one, beside an earlier netlist
HOLD_NETLIST ?= $(ROUTE_DIR)/novara_rpl.v
HOLD_COMPARE ?=
HOLD_DEFINITION ?= named
HOLD_CELLS = python3 scripts/hold_cells.py --definition $(HOLD_DEFINITION)

hold-cells:
	mkdir -p $(CHECKS_DIR)
	$(HOLD_CELLS) $(if $(HOLD_COMPARE),--compare $(HOLD_COMPARE)) $(HOLD_NETLIST) > $(CHECKS_DIR)/hold_cells.txt || \
	  { rm -f $(CHECKS_DIR)/hold_cells.txt; exit 1; }
	cat $(CHECKS_DIR)/hold_cells.txt

# a netlist whose line 42 lacks a closing parenthesis
hold-cells-bad:
	mkdir -p $(CHECKS_DIR)
	! $(HOLD_CELLS) tests/cases/hold_cells_bad.v > $(CHECKS_DIR)/hold_cells_bad.txt 2>&1
	cat $(CHECKS_DIR)/hold_cells_bad.txt
	grep -q "^FAIL tests/cases/hold_cells_bad.v: cannot parse line 42:" $(CHECKS_DIR)/hold_cells_bad.txt

# one hold cell of each class, each of its own master
HOLD_SMALL_EXPECTED = scan 1, input 1, output 1, register 1, total 4, several 0, \
  HB1xp67_ASAP7_75t_R 1, HB2xp67_ASAP7_75t_R 1, HB3xp67_ASAP7_75t_R 1, HB4xp67_ASAP7_75t_R 1

hold-cells-small:
	mkdir -p $(CHECKS_DIR)
	$(HOLD_CELLS) tests/cases/hold_cells_small.v > $(CHECKS_DIR)/hold_cells_small.txt
	cat $(CHECKS_DIR)/hold_cells_small.txt
	found=$$(awk '/^(class|master) / { table = 1; next } NF == 0 { table = 0 } \
	  table && $$2 ~ /^[0-9]+$$/ { print $$1, $$2 } table && $$2 == "classes" { print "several", $$3 }' \
	  $(CHECKS_DIR)/hold_cells_small.txt | paste -sd, | sed 's/,/, /g'); \
	if [ "$$found" = "$(strip $(HOLD_SMALL_EXPECTED))" ]; then echo "PASS hold cells of the small case: $$found"; \
	else echo "FAIL hold cells of the small case: $$found, where $(strip $(HOLD_SMALL_EXPECTED)) was due"; exit 1; fi

.PHONY: hold-cells hold-cells-bad hold-cells-small
