# expect: instance spare_buffer_0
# Bad database for the cell count: a buffer under a name that no step of the
# flow gives, left unconnected, so it is neither traced nor named.
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spare_buffer_0
