RTL comparison of the constant high-sum register
================================================

Result lines (cut at 300 to 400 characters) of ``signoff run signoff/sorong_bst.toml --only
rtl`` (and ``equiv`` for 8841190) with ``-D database=`` and an ``--out`` of their own:

- ``floorplan_29f7f52.txt``: run 017's ``2_floorplan.odb`` (no register copies), 32 correction
  output registers differ behind the unpaired ``real_high_sum_q[14]`` and ``imag_high_sum_q[14]``.
- ``folded_release10.txt``: release 1.0's folded final database (run 013), compared again on
  the same day, passes.
- ``floorplan_8841190.txt``: run 018's ``2_floorplan.odb`` with the multiplier holding the
  high sum up to its highest open bit, equiv and rtl pass every item.
