# release 2.0's own settings, for a rerun of its layout in another folder
source release-2.0/settings.tcl
