Release 1.2 power by unit and part
==================================

The release 1.2 sign-off run (``build/signoff/release_1.2``, commit f429ae8)
gives 112.8 mW at TT on the workload run, over its whole length of
22,031.6 ns (24,785 core cycles), since the configuration sets no window.
``make power-units`` splits that figure by unit and by part from the run's
per-instance table, activity and netlist. Unnamed cells take the unit of the
nearest register or SRAM that they feed, and the clock part is every buffer,
inverter and gate traced from a clock port to a clock pin. The fixed SRAM
power of the specification is added per SRAM, and SRAM leakage stands under
leakage, so the SRAM views column is 1.7 mW below the views' 47.2 mW. The
split sums to the run's figure within 0.1%, or the script fails.

The SRAMs take 101.8 mW of the 112.8 mW. 32.6 mW of that is the views'
charge at clock edges where the port is not enabled: each reference and
capture bank is enabled in 2.2 to 2.3% of core cycles, the profile memory in
6.2%, and each elastic buffer's read port in 49.8%. Each write port is
enabled in 99.5% of lane cycles, so a write gate would save 0.01 mW per lane.
The figure is not full-rate power. Full-rate drive fills 12.8% of the
workload's cycles, training 54.0% (with the drive running throughout), and
host set-up with lane alignment 12.2%.

How it was run
--------------

The phases and enable duties come from the workload run again in the
simulator with a monitor of its own (``scripts/workload_phases.sv``, bound
into the testbench, which stays as it is). A phase starts at an event that
the monitor sees in the design: the core reset falls, ``seq_valid`` first
rises, the recorder is armed, the trainer is first busy, and the last
training ends. The sources were those of commit 8e28ada, whose RTL equals
f429ae8, exported to a folder of their own::

    make power-units POWER_UNITS_DIR=build/power_dev/sim \
        BENCH_RTL="<rtl/*.sv and models/*.sv of 8e28ada>"

This run takes its random draws from the simulator's own seed, so it is not
the sign-off's run cycle for cycle: it lasts 24,796 core cycles against
24,785, and trains at D = 31 against 33. The duty of every SRAM enable
agrees with the sign-off's activity on the layout's enable pins within
0.2 points, and that column is given beside it. ``make power-units-fails``
shows the script failing on a power table with a short row.

.. include:: power_units_1.2.rst

Register groups
---------------

The groups are the registers that synthesis mapped with an enable and whose
clock passes no gate. The cell that drives each data input holds the value
through a term with the register's own output, and the other inputs of that
term give the load duty from the sign-off's activity. Where that term could
not be found for three quarters of a group's bits, the group is not judged.
The cost counts the hold buffers that a gated register draws in release 1.2
(0.474 per register behind a gate against 0.231 per ungated one, SI paths
included), so it holds only while the clock tree does not balance through
the gates.

Every enable group together draws 2.4 mW, so register gates cannot move the
total by much next to the SRAM gates. Gating the 19 groups marked gate saves
about 1.07 mW for about 198 new hold buffers on the release 1.2 tree. The two
trainer coefficient banks (``u_trainer.coefficient[0]`` and ``[1]``, 128 bits
each, loaded in 0.4% of cycles) give 0.38 mW of it and are worth a gate
each. The 32-bit host and trainer groups (``u_regs.read_value``,
``u_regs.access_wdata``, ``u_regs.response_data``, ``u_trainer.error_power``,
``u_trainer.error_sum``, ``u_regs.train_eps``) save about 0.05 mW each, which
pays for a gate only where the tree balances through it, because eight hold
buffers each would spend the hold-buffer budget of release 1.3. The lane
``head_word`` groups load in over 70% of cycles and keep their enables, as do
the 121 smaller groups, which hold 695 registers between them.

What was not run
----------------

No sign-off was run. The power figures are the sign-off's, at TT, with
activity from a simulation without delays, so glitch power is left out, and
the SRAM figures are estimates from abstract views. The register clock-pin
power is the median internal power of core registers of the same cell whose
data input hardly moves, plus the pin's capacitance charged at each edge.
The enable-cell power counts only the cell that drives the data input. Six
of the top 24 groups (``u_trainer.accumulator_re`` and ``_im``,
``u_recorder.ref_rd_data`` and ``cap_rd_data``, ``u_trainer.filter_weight_re``
and ``_im``) hold through a structure that the script does not read, so
their duty is not given. Registers whose enable synthesis folded into plain
logic are not found at all.
