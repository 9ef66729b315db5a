Both comparisons again on release 1.0
=====================================

``rtl_equiv_release10.txt`` holds the result lines (cut at 700 characters) of one run of
``signoff run signoff/sorong_bst.toml --only rtl,equiv -j 8`` with signoff 1.6d on the final
database of release 1.0 (run 013, clone of 12dceb8), made before run 017. The figures equal
those of run 013: equiv leaves ``u_correction.u_multiplier.ac_one[6]_clone1`` unpaired with 66
of 12,538 registers differing, and rtl finds 11,189 of 12,131 registers and 53 of 1,082
register-file inputs differing. The ``tool:`` rows stay.
