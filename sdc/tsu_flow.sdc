# TSU implementation constraints

set tsu_mode flow
source [file join [file dirname [file normalize [info script]]] tsu_common.sdc]
