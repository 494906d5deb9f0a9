# Hold repair option of the router for the macro read pins

# Pad only the ends that miss the margin, and keep nothing in hand at ends
# that meet it narrowly.
set ::hold_missed_only_args { -hold_missed_only }
