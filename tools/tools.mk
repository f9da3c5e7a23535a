# synthesis: gatesyn, layout: laypnr, pictures: openroad
THREADS ?= 4

# $(call synthesize,DESIGN,FOLDER)
SYNTHESIS_FILES := tools/synthesis.tcl
synthesize = gatesyn --run-record $(2)/synth.record.json tools/synthesis.tcl $(1) $(2) > $(2)/logs/synth.log 2>&1

# $(call lay_out,SCRIPT,LOG)
LAYOUT_FILES := tools/hooks/layout.tcl
lay_out = LAYOUT_HOOKS=tools/hooks/layout.tcl laypnr -exit $(1) > $(2) 2>&1

# $(call draw,SCRIPT,LOG)
draw = QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(1) > $(2) 2>&1

# $(call draw_maps,SCRIPT,LOG): heat maps need the window, drawn off screen
draw_maps = QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(1) > $(2) 2>&1
