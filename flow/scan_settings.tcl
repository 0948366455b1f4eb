# Scan settings

# Scan twin of each flip-flop that synthesis uses
set scan_twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

# Chains, each from sensor_data[n]'s pad to event_data[n]'s pad
set chain_count 8
set chain_column_width 20.0
set scan_out_mux sg13g2_mux2_1
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# First stages of synchronizers, which may not end a chain
set synchronizer_first_stages {*sync_stage1* *reset_stage1*}
