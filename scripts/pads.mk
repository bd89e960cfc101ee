ROOT ?= $(CURDIR)
PADS_RESULTS ?= $(ROOT)/build/crowbar_rsq/results
PADS_WORK ?= $(ROOT)/build/pads
ODB ?= $(PADS_RESULTS)/6_final.odb
PAD_RUN ?= the flow's final database
PYTHON_EXE ?= python3
PAD_BONDS = $(PADS_WORK)/bonds.json
PAD_LIST_RUN = openroad -python -exit -no_splash -threads 1 scripts/pad_list.py

.PHONY: pad-list bond-diagram pads-selftest

# PAD LIST AND BOND DIAGRAM
pad-list: $(if $(filter $(PADS_RESULTS)/6_final.odb,$(ODB)),final)
	@mkdir -p $(PADS_WORK)
	cd $(ROOT) && $(PAD_LIST_RUN) --list flow/pads.tsv --odb $(ODB) --out doc/pads.rst --bonds $(PAD_BONDS) \
	  --run "$(PAD_RUN)"

bond-diagram: pad-list
	cd $(ROOT) && $(PYTHON_EXE) scripts/bond_diagram.py --bonds $(PAD_BONDS) --out doc/bond_diagram.png

# BAD PAD LISTS AND PIN LIST
# Each pad list copy carries one fault, and the pin list swaps the pads of two neighbouring pins.
define PAD_FAULTS
import json
import sys

source, bonds, folder = sys.argv[1:4]
with open(source) as stream:
    lines = stream.read().splitlines()
header, entries = lines[0], [line.split("\t") for line in lines[1:]]


def write(name, rows):
    with open(f"{folder}/{name}.tsv", "w") as stream:
        stream.write("\n".join([header] + ["\t".join(row) for row in rows]) + "\n")


def find(instance):
    return next(index for index, row in enumerate(entries) if row[2] == instance)


rows = [list(row) for row in entries]
first, second = find("u_pad_rx0_data_0"), find("u_pad_vdd_0")
rows[first][2:], rows[second][2:] = rows[second][2:], rows[first][2:]
write("order", rows)

rows = [list(row) for row in entries]
rows[find("u_pad_irq")][3] = "sg13g2_IOPadOut4mA"
write("cell", rows)

rows = [list(row) for row in entries]
first, second = find("u_pad_spi_miso"), find("u_pad_eg_data_0")
rows[first][2:], rows[second][2:] = rows[second][2:], rows[first][2:]
write("side", rows)

rows = [list(row) for row in entries]
rows[find("u_pad_eg_ready")][2] = "u_pad_eg_ready_n"
write("instance", rows)

rows = [list(row) for row in entries]
for row in rows:
    if row[0] == "west":
        row[1] = str((int(row[1]) + 4) % 22)
write("slots", rows)

rows = [list(row) for row in entries]
rows[5] = rows[5][:3]
write("line", rows)

with open(bonds) as stream:
    data = json.load(stream)
pins = {entry["pin"]: entry for entry in data["pins"]}
for key in ("instance", "bond", "side", "position"):
    pins[10][key], pins[11][key] = pins[11][key], pins[10][key]
with open(f"{folder}/swapped.json", "w") as stream:
    json.dump(data, stream, indent=1)
endef

PAD_FAULT_KEYS = order:pad_order_west cell:pad_cells side:pad_sides instance:pad_instances slots:pad_slots_west \
  line:pad_list

$(PADS_WORK)/selftest:
	@mkdir -p $@

pads-selftest: $(if $(filter $(PADS_RESULTS)/6_final.odb,$(ODB)),final) | $(PADS_WORK)/selftest
	$(file > $(PADS_WORK)/selftest/pad_faults.py,$(PAD_FAULTS))
	@cd $(ROOT) && $(PAD_LIST_RUN) --list flow/pads.tsv --odb $(ODB) --out $(PADS_WORK)/selftest/pads.rst \
	  --bonds $(PADS_WORK)/selftest/bonds.json --run "$(PAD_RUN)" > $(PADS_WORK)/selftest/good.log 2>&1 \
	  || { echo "FAIL pads selftest: the pad list fails on the flow's own list, see $(PADS_WORK)/selftest/good.log"; exit 1; }
	@$(PYTHON_EXE) $(PADS_WORK)/selftest/pad_faults.py $(ROOT)/flow/pads.tsv $(PADS_WORK)/selftest/bonds.json \
	  $(PADS_WORK)/selftest || { echo "FAIL pads selftest: could not write the bad lists"; exit 1; }
	@cd $(ROOT) && for pair in $(PAD_FAULT_KEYS); do \
	  fault=$${pair%%:*}; key=$${pair#*:}; \
	  rm -f $(PADS_WORK)/selftest/pads_$$fault.rst; \
	  if $(PAD_LIST_RUN) --list $(PADS_WORK)/selftest/$$fault.tsv --odb $(ODB) \
	    --out $(PADS_WORK)/selftest/pads_$$fault.rst --bonds $(PADS_WORK)/selftest/bonds_$$fault.json \
	    --run "$(PAD_RUN)" > $(PADS_WORK)/selftest/$$fault.log 2>&1; then \
	    echo "FAIL pads selftest: the pad list passed the $$fault fault"; exit 1; \
	  fi; \
	  grep "^FAIL $$key:" $(PADS_WORK)/selftest/$$fault.log \
	    || { echo "FAIL pads selftest: $$key did not fail on the $$fault fault"; exit 1; }; \
	  [ ! -e $(PADS_WORK)/selftest/pads_$$fault.rst ] \
	    || { echo "FAIL pads selftest: the $$fault fault still wrote a pad list"; exit 1; }; \
	done
	@if cd $(ROOT) && $(PYTHON_EXE) scripts/bond_diagram.py --bonds $(PADS_WORK)/selftest/swapped.json \
	  --out $(PADS_WORK)/selftest/swapped.png > $(PADS_WORK)/selftest/swapped.log 2>&1; then \
	  echo "FAIL pads selftest: the bond diagram passed the swapped pins"; exit 1; \
	fi
	@for key in bond_order bond_crossings; do \
	  grep "^FAIL $$key:" $(PADS_WORK)/selftest/swapped.log \
	    || { echo "FAIL pads selftest: $$key did not fail on the swapped pins"; exit 1; }; \
	done
	@echo "PASS pads selftest: the pad list fails on every bad list and the bond diagram on swapped pins"
