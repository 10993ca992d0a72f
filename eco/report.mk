# The ECO's release record: its layout picture with the added and removed cells marked, and the worst setup and
# hold paths through the added cells. Neither is a check; both read the ECO's finished build. Kept out of
# eco/eco.mk, which keys the patched sources, so that a change here rebuilds nothing.
.PHONY: eco-picture eco-paths

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb flow/eco_picture.py flow/congestion_picture.py
	PYTHONPATH=flow $(PYTHON_EXE) flow/eco_picture.py --def $(ECO_BUILD)/final.def --start-def $(BUILD)/$(TOP)/final.def \
		--changes $(ECO_BUILD)/reports/eco.changes.txt $(CONGESTION_LEFS) --lef $(ABSTRACT) --partition $(PARTITION) \
		--title "$(ECO), cells added and removed by the ECO, drawn at $(PICTURE_COMMIT) by make eco-picture" --output $@

eco-picture: $(ECO_BUILD)/final.png

$(ECO_BUILD)/reports/eco.paths.txt: $(ECO_BUILD)/final.odb flow/eco_paths.tcl
	BUILD_DIR=$(ECO_BUILD) $(call layout,$(TOP),flow/eco_paths.tcl,$(ECO_BUILD)/eco_paths.log) \
		|| { tail -20 $(ECO_BUILD)/eco_paths.log; rm -f $@; exit 1; }
	grep '^eco_paths:' $(ECO_BUILD)/eco_paths.log

eco-paths: $(ECO_BUILD)/reports/eco.paths.txt
