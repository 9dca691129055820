# TSU scan capture mode

set tsu_mode capture
source [file join [file dirname [file normalize [info script]]] tsu_common.sdc]
