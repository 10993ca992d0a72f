# Where each port of eco/patch.sv meets release 1.3's routed top. d: the net on the D pin of the register that
# drives the named net; function: a net whose value, over every assignment of the registers named by their
# output nets, is the expression (or its complement), with every copy of it behind buffers, from which the
# stage takes the nearest; register: the Q of the spare flop that the fix takes, one on the
# named clock's tree with no clock gate above it; register_reset: the flop's RESET_B takes the reset net of
# the nearest register named so. Outputs: register_d drives the spare flop's D, and d_moved takes the
# register's D pin off its net, which becomes the input named with it.
#
# port                kind        source
slot_start            function    q("u_solver.slot_start")
commit_request        function    q("u_config.commit_request")
reinit_request        function    q("u_config.reinit_request")
hold_shadow           function    q("u_config.hold_shadow")
carrier_changed_next  d           u_config.carrier_changed
clear_data            function    q("u_ingress.in_data[22]")
status_write          function    q("u_ingress.in_valid") & q("u_ingress.in_user[2]") & ~q("u_ingress.in_user[1]") & equal("u_ingress.in_data", 15, 0, 0x0001)
read_enable           function    q("u_ingress.in_valid") & q("u_ingress.in_user[2]") & q("u_ingress.in_user[1]") & ~q("u_config.response_valid") & ~q("u_egress.hold_valid")
status_address        function    equal("u_ingress.in_data", 15, 0, 0x0001)
response_next         d           u_config.response_value[6]
carrier_fault         register        clk_core
carrier_fault_reset   register_reset  u_config.sticky*
carrier_fault_next    register_d      carrier_fault
response_fault_next   d_moved     u_config.response_value[6]
