# Hand-over of layout databases

# DEF and netlist of a stage, for sign-off and the open tools
%.def: %.odb
	@echo "export: $< to DEF and Verilog"
	ODB_FILE=$< DEF_FILE=$@.tmp VERILOG_FILE=$*.v $(LAYPNR) -exit $(TOOLS_DIR)/export.tcl > $*.export.log 2>&1 \
	  || { tail -20 $*.export.log; exit 1; }
	mv $@.tmp $@
