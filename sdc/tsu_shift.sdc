# TSU scan shift mode

set tsu_mode shift
source [file join [file dirname [file normalize [info script]]] tsu_common.sdc]
