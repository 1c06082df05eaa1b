# After global routing

# Free the row banks' address nets again
hold_address_nets 0
