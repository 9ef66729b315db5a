# Hand-off views of the routed block: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC,
# in build/views. Each view is written by flow/views.tcl in a session of its own.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEW_DATABASE = $(FLOW_RESULTS)/6_final.odb
VIEW_CORNERS = SS TT FF
view_libraries = $(shell $(ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') \
	$(shell $(ORFS) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')
VIEW_LIBRARY_KEY_SS = WC
VIEW_LIBRARY_KEY_TT = TC
VIEW_LIBRARY_KEY_FF = BC
VIEW_OPENROAD = PROJECT_DIR=$(CURDIR) VIEW_DATABASE=$(VIEW_DATABASE) \
	openroad -no_init -no_splash -exit -threads 4

.PHONY: views

views: flow-finish
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/sorong_bst.gds
	VIEW=lef VIEW_OUT=$(VIEWS_DIR)/sorong_bst.lef $(VIEW_OPENROAD) flow/views.tcl
	VIEW=netlist VIEW_OUT=$(VIEWS_DIR)/sorong_bst.v $(VIEW_OPENROAD) flow/views.tcl
	VIEW=spef VIEW_OUT=$(VIEWS_DIR)/sorong_bst.spef VIEW_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(VIEW_OPENROAD) flow/views.tcl
	$(foreach mode,func shift,VIEW=sdc VIEW_MODE=$(mode) VIEW_OUT=$(VIEWS_DIR)/sorong_bst_$(mode).sdc \
		VIEW_LIBERTY="$(call view_libraries,WC)" $(VIEW_OPENROAD) flow/views.tcl &&) true
	$(foreach corner,$(VIEW_CORNERS),VIEW=liberty VIEW_CORNER=$(corner) VIEW_OUT=$(VIEWS_DIR)/sorong_bst_$(corner).lib \
		VIEW_SPEF=$(VIEWS_DIR)/sorong_bst.spef SDC_NO_PORT_DRIVER=1 \
		VIEW_LIBERTY="$(call view_libraries,$(VIEW_LIBRARY_KEY_$(corner)))" $(VIEW_OPENROAD) flow/views.tcl &&) true
	ls -l $(VIEWS_DIR)
