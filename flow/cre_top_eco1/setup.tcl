# Settings of the ECO's top: those of the top, with this level's own build folder
source [file join [file dirname [info script]] ../cre_top/setup.tcl]
