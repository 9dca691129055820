# TSU functional mode

set tsu_mode func
source [file join [file dirname [file normalize [info script]]] tsu_common.sdc]
