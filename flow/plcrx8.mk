# Layout settings of part plcrx8

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = plcrx8
