# ============================================================================
# hilsar_acq.upf  Power intent of the top level and its switched partition
# ============================================================================

upf_version 2.1

set_design_top hilsar_acq

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

create_supply_port VDD_AO
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net  VDD_AO
create_supply_net  VDD_SW
create_supply_net  VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

create_supply_set  SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set  SS_SW -function {power VDD_SW} -function {ground VSS}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

create_power_domain PD_AO -include_scope -supply {primary SS_AO}
create_power_domain PD_SW -elements {u_sweep} -supply {primary SS_SW}

# VDD_SW is switched off chip, so no switch cell is declared here.
add_power_state SS_AO -state ON  {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SW -state ON  {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SW -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# Every output of the partition is clamped to 0 by an AND gate that the RTL
# instantiates in the always-on rail control (acq_clamp), so the strategy
# names those instances instead of asking for new cells. The enable is the
# rail state machine's isolation-open flop, held open in test mode.
set_isolation iso_sweep_outputs \
    -domain PD_SW \
    -applies_to outputs \
    -isolation_supply SS_AO \
    -clamp_value 0 \
    -isolation_signal u_rail/iso_open \
    -isolation_sense low \
    -location parent \
    -instance {
        {u_rail/u_clamp_cfg_busy   out}
        {u_rail/u_clamp_cfg_done   out}
        {u_rail/u_clamp_cfg_replay out}
        {u_rail/u_clamp_seed_valid out}
        {u_rail/u_clamp_seed_index out}
        {u_rail/u_clamp_seed_set   out}
        {u_rail/u_clamp_seed_step  out}
        {u_rail/u_clamp_seed_score out}
        {u_rail/u_clamp_reg_ack    out}
        {u_rail/u_clamp_reg_rdata  out}
        {u_rail/u_clamp_bist_fail  out}
        {u_rail/u_clamp_scan_out   out}
    }

# Both supplies are 1.2 V, so no level shifter is needed.
