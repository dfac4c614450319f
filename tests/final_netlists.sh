# ============================================================================
# final_netlists.sh  File list of both final netlists
# ============================================================================

# Sourced by the gate-level checks after common/setup.sh. Writes
# $WORK/netlists.f with the kit's cell and SRAM models and the routed
# netlists of acq_sweep and hilsar_acq in $CHECK_BUILD, or returns 1.

final_netlist() {
  local level=$1
  local database=$CHECK_BUILD/$level/final.odb
  local netlist=$CHECK_BUILD/$level/final.v

  if [ ! -f "$database" ]; then
    echo "$CHECK: $database is missing, the level is not routed" >&2
    return 1
  fi
  if [ -f "$netlist" ] && [ ! "$netlist" -ot "$database" ]; then
    echo "$netlist"
    return 0
  fi

  # The flow writes no netlist beside this database, so one is written here
  # from it. The layout command comes from make (LAYOUT in tools/tools.mk).
  netlist=$WORK/${level}_final.v
  if [ -f "$netlist" ] && [ ! "$netlist" -ot "$database" ]; then
    echo "$netlist"
    return 0
  fi
  if [ -z "${LAYOUT:-}" ]; then
    echo "$CHECK: LAYOUT is not set, so $database cannot be written out" >&2
    return 1
  fi
  cat > "$WORK/write_$level.tcl" <<EOF
read_db $database
write_verilog $netlist
EOF
  if ! $LAYOUT "$WORK/write_$level.tcl" > "$WORK/write_$level.log" 2>&1 || [ ! -s "$netlist" ]; then
    echo "$CHECK: no netlist could be written from $database" >&2
    return 1
  fi
  echo "$netlist"
}

final_netlists() {
  local partition top
  partition=$(final_netlist acq_sweep) || return 1
  top=$(final_netlist hilsar_acq) || return 1

  {
    kit_models
    echo "$partition"
    echo "$top"
  } > "$WORK/netlists.f"
  echo "$CHECK: netlists $partition and $top"
}
