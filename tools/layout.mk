# Layout tool commands for flow/flow.mk

# Place and route: laypnr takes OpenROAD's command line and scripts
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Pictures: laypnr draws none, so they come from openroad's GUI, rendered off screen
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
