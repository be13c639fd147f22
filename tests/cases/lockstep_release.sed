s/keep\[index\] = (level_bytes > 7'(index));/keep[index] = (level_bytes >= 7'(index));/
