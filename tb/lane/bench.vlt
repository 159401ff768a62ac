`verilator_config
public_flat_rw -module "sorted_list" -var "store"
