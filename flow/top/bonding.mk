# Bonding diagram

BONDING_ODB := $(TOP_BUILD)/6_final.odb
BONDING_DOC := doc/bonding.rst
BONDING_PICTURE := runs/rodingite_bonding.png

.PHONY: bonding

bonding: $(BONDING_DOC) $(BONDING_PICTURE)

$(BONDING_DOC) $(BONDING_PICTURE) &: $(BONDING_ODB) flow/top/bonding.py flow/top/pad_order.py
	$(TOP_OPENROAD_PYTHON) flow/top/bonding.py --odb $(BONDING_ODB) --doc $(BONDING_DOC) --picture $(BONDING_PICTURE)
