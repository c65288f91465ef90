# Low-power top level, for the layout flow

source [file join [file dirname [info script]] pce_top_compact.flow.sdc]
