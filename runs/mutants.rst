Mutants and coverage
====================

The sign-off's mutant draw (seed as installed) was first run on commit
280cda8 with ``--only lock,design,bench,mutants,coverage``. Coverage reached
99.9% of lines (1,122 of 1,123) and 99.1% of branches (579 of 584). The bench
caught 27 of 30 mutants over all modules and 15 of 20 in control logic. Before
that, every run had failed with no mutant on, because the scale write of
``rfi_scale_mem`` used a variable part-select that the RTL as read for mutant
analysis simulated as zero (fixed in df26971).

Three checks were then added to the bench (ef0a3df): random payload and in_sym
while in_valid is low, idle gaps between the tones of the commit run's pause,
and every bad size and offset of a count read. The repeated draw catches 27 of
30 and 17 of 20. The survivors, each simulated against all 12 runs:

=== =============================================== ===========================================
#   Mutant                                          Why no port shows it
=== =============================================== ===========================================
14  commit acknowledge synchronizer stage stuck     STATUS[0] clears one hclk later. The
    at 0 in the AHB side's pending flag             specification gives no bound on that delay.
17  match_valid stuck at 1 in bank 10's clock gate  The gate stays open. Power only.
    enable
20  bit 0 of the output tone count inverted         The count only feeds clock-gate enables
                                                    that other busy terms already hold open.
90  ``!take_q`` stuck at 1 in the admission test    in_ready stays high for three cycles
                                                    instead of two before a clear sweep; the
                                                    tone waits at the front as before.
102 front_windowed stuck at 1                       Passed tones write unused coefficients into
                                                    their own slot, which the next windowed
                                                    tone overwrites before use.
104 a slice's beat write stuck at 1                 The sample register only changes on beats
                                                    that are discarded or written again.
=== =============================================== ===========================================

The full sign-off on run fx16 (runs/signoff_fx16.txt, the RTL of aadf848) drew the
same six survivors and again caught 27 of 30 and 17 of 20; it numbers the output tone
count's mutant 21.

Mutants 14 and 90 could be caught once the specification bounds the
STATUS[0] delay and the in_ready window before a clear sweep. The other four
change no output.
