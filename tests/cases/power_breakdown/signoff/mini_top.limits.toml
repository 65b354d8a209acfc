kind = "block"

[power.macro_mw]
fakeregfile_64x64 = 2.5
