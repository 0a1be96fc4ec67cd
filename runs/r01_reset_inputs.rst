r01: unconstrained reset inputs
===============================

The first run of the flow on a stand-in netlist stopped at global placement,
where the constraint check runs ``check_setup``. Both reset pins carried a
``set_max_delay`` bound but no input delay, so their paths had no start time
and the first synchronizer stages were unconstrained endpoints::

    Warning: There are 2 input ports missing set_input_delay.
      presetn
      rst_n
    Warning: There are 2 unconstrained endpoints.
      u_rst_apb.stage[0]$_DFF_P_/D
      u_rst_core.stage[0]$_DFF_P_/D

Each reset now has an input delay of 0 on its own clock, and the bound of one
period of that clock still replaces the setup check, with hold waived. The
next run passed the check. This run is also the record that the check stops
the flow on an unconstrained endpoint.

==========================  ===========  =========
Check at global placement   Before       After
==========================  ===========  =========
Unconstrained endpoints     2            0
Inputs without a delay      2            0
==========================  ===========  =========
