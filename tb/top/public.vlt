`verilator_config

// Upset injection reaches these through VPI
public_flat_rw -module "ram_sdp" -var "memory"
public_flat_rw -module "ram_sdp_dual" -var "memory"
public_flat_rw -module "ram_tdp" -var "memory"
public_flat_rw -module "readout_block" -var "memory"
public_flat_rw -module "readout_crossing" -var "memory"
public_flat_rw -module "link_fifo_core" -var "write_gray"
public_flat_rw -module "calibration" -var "bank"
public_flat_rw -module "sorted_list" -var "store"
public_flat_rw -module "tmr_reg" -var "copy_a"
public_flat_rw -module "tmr_reg" -var "copy_b"
public_flat_rw -module "output_framer" -var "crc"
public_flat_rw -module "link_fifo_core" -var "fetch_gray"

// The slip cases time the realignment of a link by its aligned bit
public_flat_rd -module "sorter_top" -var "link_aligned"
