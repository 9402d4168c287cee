# sourced: the channel core and what it instantiates, in elaboration order
core_modules="dmc_pkg dmc_age_matrix dmc_bank_occupancy dmc_bank_state dmc_channel_core dmc_clock_gate
  dmc_completion_port dmc_dfi_encoder dmc_dp_port dmc_oldest_select dmc_picker dmc_rank_tracker
  dmc_request_queue dmc_sram_32x46 dmc_timer dmc_activate_deadline"

core_files() {
  local source_dir=$1
  local module
  for module in $core_modules; do
    if [ -f "$source_dir/rtl/$module.sv" ]; then
      echo "$source_dir/rtl/$module.sv"
    fi
  done
  echo "$source_dir/macros/fakeregfile_32x46.v"
  echo "$source_dir/macros/ICGx1_ASAP7_75t_L.v"
}
