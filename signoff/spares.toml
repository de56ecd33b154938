# Spare cells of the base, at both levels
# Filled in from the structure check's findings on the base's layouts.
