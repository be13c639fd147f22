# Lane finishing settings

export GDS_ALLOW_EMPTY = fakeregfile.*
