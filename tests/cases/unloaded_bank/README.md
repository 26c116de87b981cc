# Bank swapped in before it was loaded

This case must fail the bench. `dec_bank_b_skipped.patch` changes the bring-up, in a copy of the bench
under the build folder, so that bank B of channel 7's decimator is never written before the first swap
makes it active. The channel is then enabled on that bank, and the reference model must refuse to read
the unwritten words. `expected` gives the start of the failure message. The case runs in Icarus with the
kit's models: `make -f mk/verify.mk model-unloaded-bad`.
