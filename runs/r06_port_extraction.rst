r06: the flow's final timing against sign-off's
===============================================

The flow's final report read -2.926 ns worst setup slack on the layout of run
r05, where sign-off read +0.062 ns. The layout was rebuilt at commit 73e6fe2
and came out as in r05: the flow read -2.926 ns, and sign-off run
``base_slack`` read +0.062 ns setup and +0.098 ns hold.

Cause
-----

The worst flow paths started at the scan-in pins (``p0_rx_data[7:0]``,
``p1_rx_data[7:0]``) and lost about 3 ns in the pin itself. The flow's
extraction wrote a record for every port net, although these nets have no
wire: a port joins its pad and bond pad by abutment. It counted the pins'
metal instead, for example on ``p0_rx_data[0]``::

    *D_NET *99 1.61992
    1 p0_rx_data[0] 0.379013
    2 *99254:pad 0.93321
    3 *108076:pad 0.307702

The board driver of the constraints (``sg13g2_buf_4``) then drove 1.6 pF, and
on the clock pins 1.86 pF, with a 1.2 ns slew. Sign-off's extraction writes
no record for a net without a wire, so it times the same pins with the pads'
Liberty pin capacitance alone (199 fF on ``spi_cs_n``, 240 fF on
``spi_sclk``). The 1.85 pF of the earlier notes was this sum, not bond pad
metal that sign-off leaves out by choice.

Fix
---

``extract_routed`` in ``flow/lib/load.tcl`` writes the extraction, drops the
records of nets without a wire (82, every signal and clock port) and reads the
rest. The routed-design ECO and the final report use it, and the final report
now gives the worst slack of each mode and corner.

Result
------

Run ``ext_slack`` (``signoff run --only slack,electrical``) on the rebuilt
layout of commit 76c6bb1:

=============  ===================  ==================  ===========
mode, corner   flow, before (ns)    flow, after (ns)    sign-off
=============  ===================  ==================  ===========
func slow      -2.926 setup         +0.142 setup        +0.059
func fast      not reported         +2.862 setup        +2.893
shift slow     not reported         +2.290 setup        +2.173
shift fast     not reported         +6.670 setup        +6.675
hold, fast     +0.118               +0.118              +0.098
=============  ===================  ==================  ===========

The largest difference is 0.117 ns (shift, slow), 1.2% of the 10 ns core
period and 0.3% of the 40 ns shift period. On the final layout (run r07) the
flow read +0.051 ns and sign-off +0.054 ns. The flow still extracts once, with
nominal rules, for both corners, where sign-off scales the capacitance by 1.12
and 0.88.

The clock report of the same change (``make clock-report``) gives the
insertion delay and skew of every clock at the slow and fast corners. Its
first version removed the derates with ``unset_timing_derate``, which the
timer ignored (the arrivals did not change), so the report states that its
figures hold the constraints' derates.
