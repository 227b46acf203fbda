def mutant_next(count, in_valid):
    if in_valid:
        return 16
    if count < 32:
        return count + 1
    return count
