`verilator_config
// ----------------------------------------------------------------------------
// public.vlt  Memories the bench reaches for error injection
// ----------------------------------------------------------------------------

public_flat_rw -module "steer_block" -var "memory"
public_flat_rw -module "park" -var "next_bits"
public_flat_rw -module "sram_nobl" -var "corrupt_mask"
public_flat_rw -module "sram_nobl" -var "corrupt_word"
public_flat_rw -module "sram_nobl" -var "corrupt_armed"
public_flat_rw -module "sram_nobl" -var "corrupted"
