# Equivalence check
