# Low-power engine partition, for the layout flow

source [file join [file dirname [info script]] pce_engine.flow.sdc]
