# b0.mk
