# The kit's views are the flow's own. Make exports them to scripts that it runs, and a script run by
# hand gets them from the flow's settings file.
proc kit_setting {name} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  set value [exec make --no-print-directory -s -f flow/config.mk --eval "kit-setting: ; @echo \$($name)" kit-setting 2>@stderr]
  if {[string trim $value] eq ""} {
    error "flow/config.mk sets no $name"
  }
  return $value
}

proc read_kit_lefs {} {
  read_lef [kit_setting TECH_LEF]
  foreach lef [concat [kit_setting CELL_LEFS] [kit_setting MACRO_LEFS]] {
    read_lef $lef
  }
}

# The macros have a typical view only, which serves every corner.
proc read_kit_libs {corner} {
  suppress_message STA 1212
  foreach lib [concat [kit_setting LIBS_$corner] [kit_setting MACRO_LIBS]] {
    read_liberty $lib
  }
}

# Parasitics are written one file a corner, named in capitals or not.
proc corner_spef {corner} {
  set directory [setting_or SPEF_DIR build/final/spef]
  foreach name [list $corner [string tolower $corner]] {
    if {[file exists $directory/$name.spef]} {
      return $directory/$name.spef
    }
  }
  error "$directory holds no $corner.spef"
}

proc existing {path} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  return $path
}

proc setting_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
