# ----------------------------------------------------------------------------
# no_swap_request_reset.sed
# Bad RTL input: tap reset no longer clears the swap request
# ----------------------------------------------------------------------------
/^ *swap_request <= 1'b0;$/d
