# fails: m_node_tvalid
# the node stream's valid register is left out of the reset
edit_source rtl/mtb_node_out.sv {\n\s*head_valid_q <= 1'b0;} ""
