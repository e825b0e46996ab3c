`verilator_config
// ----------------------------------------------------------------------------
// public.vlt  Memories the bench reaches for error injection
// ----------------------------------------------------------------------------

public_flat_rw -module "steer_block" -var "memory"
public_flat_rw -module "park" -var "next_bits"

// Each in one memory layout only
public_flat_rw -module "park" -var "written_ram"
public_flat_rw -module "steer_timer" -var "check_memory"

public_flat_rw -module "sram_nobl" -var "corrupt_mask"
public_flat_rw -module "sram_nobl" -var "corrupt_word"
public_flat_rw -module "sram_nobl" -var "corrupt_armed"
public_flat_rw -module "sram_nobl" -var "corrupted"

// Host link up flag, set for a short pulse by the bench
public_flat_rw -module "host_rx" -var "host_up"
