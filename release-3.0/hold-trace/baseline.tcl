# release 3.0's own settings, for a rerun of its layout in another folder
source release-3.0/settings.tcl
