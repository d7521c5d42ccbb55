# Settings of the slice's metal-only change over flow/tc_slice_spare/setup.tcl

source flow/tc_slice_spare/setup.tcl

# the change
# The share register and its packet decode take the island beside the
# configuration decoder, the gate on the merge check the island beside the
# scheduler's issue registers.
set share_island config
set merge_island sched

# The gate joins the merge check at one bank's conflict term, ahead of the OR
# of all eight, where the term with the most setup slack enters. In the share
# path report of the routed spare slice (make tc_slice_metal-eco) that is
# bank 7's, with 105 ps at SS against 90 ps for the whole merge check, and
# its AND3 stands 1.3 um from the scheduler's island.
set merge_cut_bank 7

# The conflict term of a bank compares its slot, word and enable fields of
# both samples in the FIFO's head register: fifo_entry_t puts sample k at bit
# 16 + 129 k, and bank b's field, lane first, 41 + 11 b bits above that.
set fifo_sample_base 16
set fifo_sample_bits 129
set fifo_bank_base 41
set fifo_bank_bits 11
set fifo_bank_compared {2 10}
