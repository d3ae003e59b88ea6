[tasks]
prove
pdr
cover
channel0 front
channel1 front

[options]
prove: mode prove
prove: depth 4
pdr: mode prove
cover: mode cover
cover: depth 14
front: mode prove

[engines]
prove: smtbmc yices
pdr: abc pdr
cover: smtbmc yices
front: abc pdr

[script]
~front: read_slang --top lane_choice rrp_pkg.sv rrp_gf_mul.sv rrp_gf_inv.sv rrp_decode_lane.sv rrp_dispatch.sv rrp_writeback.sv lane_choice.sv
~front: prep -top lane_choice
channel0: read_slang --ignore-assertions --top rrp_core_front -G CHANNEL=0 rrp_pkg.sv rrp_core_front.sv
channel0: read_slang --top channel_bit -G CHANNEL=0 rrp_pkg.sv channel_bit.sv
channel1: read_slang --ignore-assertions --top rrp_core_front -G CHANNEL=1 rrp_pkg.sv rrp_core_front.sv
channel1: read_slang --top channel_bit -G CHANNEL=1 rrp_pkg.sv channel_bit.sv
front: prep -top channel_bit

[files]
rtl/rrp_pkg.sv
rtl/rrp_gf_mul.sv
rtl/rrp_gf_inv.sv
rtl/rrp_decode_lane.sv
rtl/rrp_dispatch.sv
rtl/rrp_writeback.sv
rtl/rrp_core_front.sv
tests/formal/lane_choice.sv
tests/formal/channel_bit.sv
