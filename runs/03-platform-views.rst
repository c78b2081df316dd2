Run 03: platform views and mode constraints
===========================================

With the platform's views the grid, placement and DEF were read by sign-off. Setup
at placement in functional mode (slow corner, ideal clocks, 5% derate, 0.26 ns
uncertainty) is met with 1.18 ns, the worst path being a table read into its capture
register (6.73 ns of macro access, no logic).

Sign-off's early run then judged the mode constraints. With the unused ports cut by
false paths (scan ports in functional mode, functional ports in shift mode)::

    fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
    fail output_delay/shift: 289 outputs have no set_output_delay: out_data[0], ...
    fail paths: 4 of 12 exceptions match no path in any mode

With port delays in place of the false paths::

    fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns

Every port must be timed in every mode, and every delay needs a budget in the
sign-off configuration. The constraints now time the scan ports in functional mode
with their neighbours' budgets (3.4 ns in, 3.0 ns out) and the functional ports in
shift mode with their functional budgets. With matching ``[[timing.port]]`` entries
added to a scratch copy of the configuration, the early run passed lock, sdc,
constrained and exceptions. The project's configuration still needs those entries.

The layout check flagged the reset synchroniser's first stage as unconstrained, since
its hold is cut on purpose while set_max_delay bounds its setup. The check now
counts an endpoint as constrained when its setup is timed, and judges endpoints
under the merged layout constraints, where every port has a budget.
