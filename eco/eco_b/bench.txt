# The testbench takes twelve runs at most, so the revision's own test takes the run of the registers test, and that
# test follows the fabric reset test in one run. A run stops at its first error, so a failing fabric reset test hides
# the registers test, but no other.
+test=fabric_reset => +test=fabric_reset +then=registers
+test=registers => +test=admission
